Regulus-HT integration notes
============================

Regulus-HT (``regulus_ht``) is one hard block in IHP SG13G2 that halftones a
2,048-pixel stripe of six-ink pixels into 12-bit drop codes. It contains eight
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and about 32,000 logic cells. The printer
controller places it four times, once per stripe of the print bar, between the
color converter to the north and the print-bar formatter to the south. What
happens at the ports and registers is specified in the Regulus-HT interface,
and the function in the Regulus-HT plan and specification.

We give here what the chip team needs to place, supply, clock and time the
block. Figures come from the final layout that the flow of commit 0451fc9
builds from a clean checkout (run ``rebuild-1``), and from the whole sign-off
run on that layout (``signoff-3``), and each section says which.

* The final layout of the flow, from which the hand-off views below were
  written. Its final stage reports a setup WNS of +0.672 ns at the slow corner
  and a hold WNS of +0.063 ns at the fast corner, with the flow's own
  extraction.
* The whole sign-off run ``signoff-3`` ended in ``SIGNOFF PASS``, with a
  setup WNS of +0.691 ns at slow and a hold WNS of +0.059 ns at fast, from its
  own extraction. Its IR drop and power figures are quoted below.

Outline and pins
----------------

The outline is a rectangle, with the origin at the south-west corner. The
abstract closes every layer from Metal1 to TopMetal1 over the whole outline,
so the chip can route across the block only on TopMetal2.

+------------------+----------------------------------------------+
| Item             | Value                                        |
+==================+==============================================+
| Die              | 3,764.88 x 941.22 um                         |
+------------------+----------------------------------------------+
| Core             | (10.08, 11.34) to (3,754.56, 929.88) um      |
+------------------+----------------------------------------------+
| Signal layers    | Metal1 to Metal5                             |
+------------------+----------------------------------------------+
| Supply pins      | TopMetal1 straps                             |
+------------------+----------------------------------------------+
| Free for routing | TopMetal2                                    |
+------------------+----------------------------------------------+

All 159 signal pins lie on three edges, and the east edge has none. Each pin
is a 0.20 um wide shape that reaches 0.72 um into the die. Exact positions are
in the abstract. The pins are frozen for the B stepping.

+-------+--------+------+--------------------------+-----------------------------------------------+
| Edge  | Layer  | Pins | Span along the edge (um) | Ports                                         |
+=======+========+======+==========================+===============================================+
| North | Metal4 | 53   | x 2,026.08 to 2,108.64   | ``pix_in_valid``, ``pix_in_ready``,           |
|       |        |      |                          | ``pix_in_data[47:0]``, ``pix_in_sol``,        |
|       |        |      |                          | ``pix_in_eol``, ``pix_in_sof``                |
+-------+--------+------+--------------------------+-----------------------------------------------+
| South | Metal4 | 17   | x 1,946.40 to 2,023.20   | ``drop_out_valid``, ``drop_out_ready``,       |
|       |        |      |                          | ``drop_out_code[11:0]``, ``drop_out_sol``,    |
|       |        |      |                          | ``drop_out_eol``, ``drop_out_sof``            |
+-------+--------+------+--------------------------+-----------------------------------------------+
| West  | Metal3 | 89   | y 233.10 to 664.02       | clocks, resets, register port, test and scan  |
+-------+--------+------+--------------------------+-----------------------------------------------+

The north and south pins stand at least 0.96 um apart, and the west pins
0.84 um. The west pins are grouped as follows.

+-------------------------------------------------------+--------------------+
| Ports                                                 | y (um)             |
+=======================================================+====================+
| ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, | 233.10 to 295.26   |
| ``reg_ack``, ``reg_rdata``                            |                    |
+-------------------------------------------------------+--------------------+
| ``cfg_rst_n``, ``cfg_clk``, ``test_mode``,            | 296.10 to 300.30   |
| ``pix_rst_n``                                         |                    |
+-------------------------------------------------------+--------------------+
| ``scan_en``                                           | 450.66             |
+-------------------------------------------------------+--------------------+
| ``scan_out[3:0]``                                     | 518.70 to 521.22   |
+-------------------------------------------------------+--------------------+
| ``pix_clk``, ``scan_in[3:0]``                         | 660.66 to 664.02   |
+-------------------------------------------------------+--------------------+

The SRAM strips along both long edges block Metal1 to Metal4 outside the logic
band, so the west pins all lie between y = 233 and 664 um. Every copy needs
its own routing channel along its west edge at that height. Copies therefore
cannot abut west edge to east edge.

Supplies
--------

The block has one supply, VDD at 1.2 V nominal, and its ground VSS. Both are
brought out as vertical TopMetal1 straps, which are the block's supply pins.
Inside, Metal5 straps run east-west over the logic band and over the SRAM
strips, and Metal1 rails follow the cell rows. TopMetal2 is left to the chip.

+------+--------+-------------+----------------+------------------------------------+
| Net  | Straps | Width (um)  | Pitch (um)     | Centers (um)                       |
+======+========+=============+================+====================================+
| VSS  | 50     | 5.0         | 75.6           | x = 28.98 + 75.6 k, k = 0 to 49    |
+------+--------+-------------+----------------+------------------------------------+
| VDD  | 49     | 5.0         | 75.6           | x = 66.78 + 75.6 k, k = 0 to 48    |
+------+--------+-------------+----------------+------------------------------------+

Each strap runs from y = 11.12 to 930.10 um, so VDD and VSS alternate every
37.8 um. The chip feeds the block from east-west TopMetal2 straps, with a
TopVia2 wherever one of its straps crosses one of ours of the same net. The
chip's straps must cross ours, because the block has no other supply
connection.

The IR analysis of the block, set in the sign-off configuration, assumes chip
straps with one VDD and one VSS strap in every 100 um of height, VDD at
y = 50 + 100 k um and VSS at y = 100 + 100 k um in the block's coordinates,
each feeding the block at every crossing. The chip's straps must keep that
pitch or a closer one. Only that placement was analysed, and a different
offset at the same pitch is expected to give a similar drop (estimate).

+--------------------------------------+-----------------------+---------------+
| Figure                               | Value                 | Run           |
+======================================+=======================+===============+
| Static IR drop, worse rail           | 0.22 % (2.6 mV)       | ``signoff-3`` |
|                                      | of the 3 % limit      |               |
+--------------------------------------+-----------------------+---------------+
| Power, testbench workload, typical   | 29.4 mW, of which     | ``signoff-3`` |
| corner                               | clock 7.6 mW, SRAMs   |               |
|                                      | 1.2 mW                |               |
+--------------------------------------+-----------------------+---------------+
| Power of four copies                 | about 118 mW          | estimate      |
+--------------------------------------+-----------------------+---------------+

Our drop is counted from the crossings, so the chip's own drop down to them
adds to it. The plan gives the whole of the specification's 3 % to this
block, so the chip's share of the drop still has to be agreed.

Clocks and resets
-----------------

The two clocks are unrelated. ``pix_clk`` runs everything except the register
bridge, and ``cfg_clk`` runs only the bridge at the west end. The SRAM
address, data and enable registers are launched on the falling edge of
``pix_clk`` inside the block.

+-------------+----------+------------------------+-------------------------------+----------------+
| Clock       | Period   | Runs                   | Mean arrival at the registers | Pin load, slow |
|             |          |                        | (slow / typ / fast)           |                |
+=============+==========+========================+===============================+================+
| ``pix_clk`` | 8.695 ns | every register except  | 2.529 / 1.553 / 1.004 ns      | 36 fF          |
|             |          | the register bridge    |                               |                |
+-------------+----------+------------------------+-------------------------------+----------------+
| ``cfg_clk`` | 20 ns    | the register bridge    | 3.170 / 1.973 / 1.334 ns      | 7 fF           |
+-------------+----------+------------------------+-------------------------------+----------------+

The arrivals are from the final layout, measured when the timing views were
written. The chip's clock tree must allow for them, because the port budgets
below count from these arrivals and not from the clock pins. The views carry
the block's clock tree, so chip timing with propagated clocks sees it.

In scan shift both clocks come from the tester at 40 ns (25 MHz) and are
timed together as one clock.

Both resets are active low. They assert asynchronously and are released
through a reset synchronizer in their own domain, so the chip may drive them
from any source. The port paths are bounded to one ``pix_clk`` period and have
no hold check. In ``test_mode`` each synchronizer is bypassed by its port.

* A pixel reset alone returns the whole pixel domain, the register file
  included, to its reset state. ``pix_in_ready`` and ``drop_out_valid`` stay
  low, and no register access completes, until it ends.
* A cfg reset alone clears only the register bridge, and halftoning goes on
  with the current configuration.
* ``reg_ack`` stays low while either domain is in reset.

The Regulus-HT plan and specification (Clocks, resets and modes) and the
Regulus-HT interface (Register port) give the exact behaviour.

Port timing budgets
-------------------

Each budget is the part of the ``pix_clk`` or ``cfg_clk`` period that is left
to the chip outside the block. It counts from the block's mean clock arrival
in the table above, with an sg13g2_buf_4 driving every input and 15 fF on
every output. An input delay is the time from that arrival until the input is
valid at the pin. An output delay is the time the chip needs from the pin to
its capturing register, before the next arrival. The minimum delays are zero,
so the chip must hold every input until the block's mean clock arrival.

+----------------------------+-------------+-----------+------------+----------------+--------------+
| Ports                      | Clock       | Input     | Output     | Setup slack,   | Hold slack,  |
|                            |             | delay     | delay      | slow (ns)      | fast (ns)    |
+============================+=============+===========+============+================+==============+
| ``pix_in_valid``,          | ``pix_clk`` | 3.5 ns    |            | +1.660         | +0.144       |
| ``pix_in_data``, flags     |             |           |            |                |              |
+----------------------------+-------------+-----------+------------+----------------+--------------+
| ``pix_in_ready``           | ``pix_clk`` |           | 3.5 ns     | +3.918         | +0.148       |
+----------------------------+-------------+-----------+------------+----------------+--------------+
| ``drop_out_valid``,        | ``pix_clk`` |           | 3.9 ns     | +3.603         | +0.145       |
| ``drop_out_code``, flags   |             |           |            |                |              |
+----------------------------+-------------+-----------+------------+----------------+--------------+
| ``drop_out_ready``         | ``pix_clk`` | 3.9 ns    |            | +2.243         | +0.130       |
+----------------------------+-------------+-----------+------------+----------------+--------------+
| ``reg_req``, ``reg_we``,   | ``cfg_clk`` | 10 ns     |            | +7.174         | +0.063       |
| ``reg_addr``,              |             |           |            |                |              |
| ``reg_wdata``              |             |           |            |                |              |
+----------------------------+-------------+-----------+------------+----------------+--------------+
| ``reg_ack``, ``reg_rdata`` | ``cfg_clk`` |           | 10 ns      | +7.970         | +0.271       |
+----------------------------+-------------+-----------+------------+----------------+--------------+
| ``scan_in``                | ``pix_clk`` | 1.74 ns   |            | +0.927         | +4.340       |
+----------------------------+-------------+-----------+------------+----------------+--------------+
| ``scan_out``               | none        |           | bound of   | +5.354         | none         |
|                            |             |           | 8.695 ns   |                |              |
+----------------------------+-------------+-----------+------------+----------------+--------------+

The slacks are from the final layout in the functional mode, timed with the
hand-off constraints at both corners. Inside the block, a pixel input has
8.695 - 3.5 - 0.261 = 4.93 ns from its north pin to its register, and a drop
output 8.695 - 3.9 - 0.261 = 4.53 ns from its register to its south pin. The
figure of 0.261 ns is the setup uncertainty of ``pix_clk``. ``test_mode`` and
``scan_en`` are static and must be tied low in functional operation.

Scan
----

The block has full scan in four chains, from ``scan_in[i]`` to
``scan_out[i]``, all on the west edge. The chains were stitched by location,
and the falling-edge SRAM registers head each chain, so no lockup is needed
between them and the rest. The 89 ``cfg_clk`` registers end chain 0 behind a
lockup latch (sg13g2_dllrq_1).

+-------+--------+--------------------------+
| Chain | Flops  | Falling-edge flops first |
+=======+========+==========================+
| 0     | 1,282  | 169                      |
+-------+--------+--------------------------+
| 1     | 1,282  | 114                      |
+-------+--------+--------------------------+
| 2     | 1,282  | 19                       |
+-------+--------+--------------------------+
| 3     | 1,280  | 274                      |
+-------+--------+--------------------------+

The 5,126 flops are every register of the block. The lengths are from the
scan stage of the flow, which the final layout keeps.

* ``test_mode`` = 1 for the whole test. It bypasses the reset synchronizers
  and holds every SRAM bank disabled.
* ``scan_en`` = 1 while shifting. It also opens every clock gate.
* Both clocks run at 25 MHz from the tester and are timed together. One load
  of the longest chain takes 1,282 cycles, which is 51.3 us.
* In shift, every pin is driven 8 ns after the tester's edge and strobed 8 ns
  before the next one, counted from the mean clock arrival. The final layout
  has +9.380 ns of setup slack at slow and +0.063 ns of hold slack at fast in
  this mode, from its final stage.

The chains of the four copies can run side by side on 16 chip pins, or be
joined. Where they are joined, a lockup latch between copies avoids a hold
race at each join.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
database of the flow, and runs the flow first if that is out of date. On the
final layout it took 16 s. Every view is checked at the end, and the target
fails if a check fails.

+--------------------------------+--------------------------------------------------------------+
| File                           | Content                                                      |
+================================+==============================================================+
| ``regulus_ht.gds``             | Layout with the standard cells and SRAMs merged in, as the   |
|                                | flow streams it                                              |
+--------------------------------+--------------------------------------------------------------+
| ``regulus_ht.lef``             | Abstract. Outline, signal pins with their antenna figures,   |
|                                | VDD and VSS straps as pins, and obstructions on Metal1 to    |
|                                | TopMetal1 over the whole outline                             |
+--------------------------------+--------------------------------------------------------------+
| ``regulus_ht.v``               | Netlist of the final layout, without fill cells and supply   |
|                                | connections                                                  |
+--------------------------------+--------------------------------------------------------------+
| ``regulus_ht.sdc``             | Functional constraints as the final stage reads them,        |
|                                | written out: clocks, uncertainties, 5 % derates, case        |
|                                | analysis, port delays and exceptions. Each port delay names  |
|                                | the register whose clock arrival is nearest the mean as its  |
|                                | reference pin. The driving cells name no library, so each    |
|                                | corner takes its own sg13g2_buf_4                            |
+--------------------------------+--------------------------------------------------------------+
| ``regulus_ht_CORNER.lib``      | Timing model of one corner, written in a session with only   |
|                                | that corner's libraries and parasitics, from the functional  |
|                                | constraints without their driving cells                      |
+--------------------------------+--------------------------------------------------------------+
| ``regulus_ht_CORNER.spef``     | Parasitics of the flow's extraction for that corner          |
+--------------------------------+--------------------------------------------------------------+
| ``check_views.log``            | Results of the checks below                                  |
+--------------------------------+--------------------------------------------------------------+

+---------------------+-------------------------------------+-----------------------------------+
| Corner              | Libraries                           | Parasitics                        |
+=====================+=====================================+===================================+
| ``slow_1p08V_125C`` | cells and SRAM at 1.08 V, 125 C     | nominal rules, capacitance +12 %  |
+---------------------+-------------------------------------+-----------------------------------+
| ``typ_1p20V_25C``   | cells and SRAM at 1.20 V, 25 C      | nominal rules                     |
+---------------------+-------------------------------------+-----------------------------------+
| ``fast_1p32V_m40C`` | cells at 1.32 V, -40 C, SRAM at     | nominal rules, capacitance -12 %  |
|                     | 1.32 V, -55 C (its only fast view)  |                                   |
+---------------------+-------------------------------------+-----------------------------------+

The slow and fast parasitics carry their scale in the ``*C_UNIT`` line of the
header (1.12 PF and 0.88 PF), and resistance is nominal in all three. A SPEF
reader must honour that unit. Read back on the final layout with these
parasitics at slow and fast, the written constraints gave the final stage's
slacks exactly (setup +0.672 ns at slow, hold +0.063 ns at fast).

The driving cells are left out of the timing models because the model would
count the clock port's driver into every arc. Each model is written in a
session of its own because with several corners loaded every model takes the
slow corner's clock-to-output.

The models hold the functional mode only, with ``scan_en`` and ``test_mode``
at 0, so ``scan_in`` has no timing arc in them. Shift is timed on the block
with its shift constraints. The maximum delay on ``scan_out`` and its hold
exception are not in the models, because the model writer leaves out
exceptions given by their end points.

The checks run by ``make handoff``:

* Abstract: every port of the netlist is a pin with the same direction, on
  its edge (``pix_in_`` north, ``drop_out_`` south, the rest west) and on its
  layer (Metal4 north and south, Metal3 west). VDD and VSS have shapes only on
  TopMetal1, and there is no other pin.
* Timing models: each loads in the timer as the library of its corner, and has
  every port bit with the netlist's direction and both clock pins.
* Clock to output: the models are instantiated in a wrapper and timed with
  propagated clocks and 15 fF on each output. Every output must have a clock
  arc at the slow and the fast corner, and both its latest and earliest
  arrivals must be earlier at fast than at slow.

The checks were seen to fail, with 112 failures, on a copy of the views with
one pin moved to the west edge on Metal3, one pin removed, the clock attribute
taken off ``cfg_clk`` in the typical model and the slow model in place of the
fast one. On the final layout they pass with these figures.

+---------------------+---------+------------------------------+------------------------------+
| Corner              | Outputs | Earliest clock to output     | Latest clock to output       |
+=====================+=========+==============================+==============================+
| ``slow_1p08V_125C`` | 54      | 3.149 ns                     | 5.679 ns (``scan_out[3]``)   |
+---------------------+---------+------------------------------+------------------------------+
| ``typ_1p20V_25C``   | 54      | 1.929 ns                     | 3.356 ns                     |
+---------------------+---------+------------------------------+------------------------------+
| ``fast_1p32V_m40C`` | 54      | 1.244 ns                     | 2.072 ns                     |
+---------------------+---------+------------------------------+------------------------------+

The models' setup and hold checks at the inputs already contain the 5 %
derates, but their clock-to-output arcs do not. The chip must therefore time
the models with the same derates, 0.95 early and 1.05 late on cell and net
delays. We compared the models with flat timing of the final layout once, by
hand, for one input and one output. With those derates they agreed within 1 ps.
Without them the latest clock to output came out 0.16 ns early at slow.

+---------------------------------------+-------------------+-------------------+
| Figure (ns)                           | Flat, slow / fast | Model with        |
|                                       |                   | derates,          |
|                                       |                   | slow / fast       |
+=======================================+===================+===================+
| ``drop_out_valid``, latest arrival    | 3.325 / 1.315     | 3.325 / 1.315     |
+---------------------------------------+-------------------+-------------------+
| ``drop_out_valid``, earliest arrival  | 2.992 / 1.182     | 2.992 / 1.182     |
+---------------------------------------+-------------------+-------------------+
| ``pix_in_valid``, setup slack at an   | 8.115 / 8.488     | 8.115 / 8.488     |
| input delay of 0                      |                   |                   |
+---------------------------------------+-------------------+-------------------+
| ``pix_in_valid``, hold slack at an    | -1.890 / -0.704   | -1.890 / -0.704   |
| input delay of 0                      |                   |                   |
+---------------------------------------+-------------------+-------------------+

The negative hold slack at an input delay of zero from the clock pin is the
block's clock insertion delay. It disappears once the chip's tree gives the
block's neighbours the same arrival as the block's registers.

For a flat chip run, the netlist and the parasitics of each corner serve
instead of the models, with the parasitics read once for each copy under its
instance path.

Four copies
-----------

The four copies are identical. No port tells a copy which stripe it serves, so
the host configures each one through its own register port (line length,
drop table and limits), as the Regulus-HT interface (Registers) gives.

* Each copy connects north to the color converter and south to the print-bar
  formatter of its own stripe, and has its own register port, scan chains and
  west routing channel.
* Each copy's ``pix_clk`` and ``cfg_clk`` must be balanced to its own mean
  arrival. The four copies may take their resets from one source, since each
  synchronizes them itself.
* The chip's TopMetal2 straps cross all four copies, at the pitch given under
  Supplies for each copy.
* The block was built and checked in its own orientation (R0) only.
