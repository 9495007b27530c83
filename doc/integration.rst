Regulus-HT integration notes
============================

Regulus-HT (``regulus_ht``) is one hard block in IHP SG13G2 that halftones a
2,048-pixel stripe of six-ink pixels into 12-bit drop codes. It contains eight
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and about 32,000 logic cells. The printer
controller places it four times, once per stripe of the print bar, between the
color converter to the north and the print-bar formatter to the south. What
happens at the ports and registers is specified in the Regulus-HT interface,
and the function in the Regulus-HT plan and specification.

Two revisions are delivered. A is the routed layout of the flow. B is an ECO on
A's routed database that adds and resizes buffers for a hold uncertainty of
60 ps and a transition limit of 1.0 ns, with the clock tree, macros, pins,
flops and power grid frozen. The outline, pins, supplies, clocks and scan
chains below therefore hold for both. The section on revision B lists what
differs, and B's own figures stand there as references to its run record
until its layout exists.

The figures of A come from the final layout that the flow builds from a clean
checkout (run ``rebuild-1``, the layout of ``signoff-3``), from the whole
sign-off run ``check-1`` on the same DEF, which passed, and from the hand-off
run ``handoff-a`` (Runs, handoff). Each table names its source.

Outline and pins
----------------

The outline is a rectangle, with the origin at the south-west corner. The
abstract closes every layer from Metal1 to TopMetal1 over the whole outline,
so the chip can route across the block only on TopMetal2.

+--------------------+----------------------------------------------+
| Item               | Value                                        |
+====================+==============================================+
| Die                | 3,764.88 x 941.22 um                         |
+--------------------+----------------------------------------------+
| Core               | (10.08, 11.34) to (3,754.56, 929.88) um      |
+--------------------+----------------------------------------------+
| Signal layers      | Metal1 to Metal5                             |
+--------------------+----------------------------------------------+
| Supply pins        | TopMetal1 straps                             |
+--------------------+----------------------------------------------+
| Free for routing   | TopMetal2                                    |
+--------------------+----------------------------------------------+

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

Supplies and the TopMetal2 feed
-------------------------------

The block has one supply, VDD at 1.2 V nominal, and its ground VSS. Both are
brought out as vertical TopMetal1 straps, which are the block's supply pins.
Inside, Metal5 straps run east-west over the logic band and over the SRAM
strips, and Metal1 rails follow the cell rows. The block has no other supply
connection, so the chip must feed it from TopMetal2 straps that cross ours.

+------+--------+------------+------------+------------------------------------+
| Net  | Straps | Width (um) | Pitch (um) | Centers (um)                       |
+======+========+============+============+====================================+
| VSS  | 50     | 5.0        | 75.6       | x = 28.98 + 75.6 k, k = 0 to 49    |
+------+--------+------------+------------+------------------------------------+
| VDD  | 49     | 5.0        | 75.6       | x = 66.78 + 75.6 k, k = 0 to 48    |
+------+--------+------------+------------+------------------------------------+

Each strap runs from y = 11.12 to 930.10 um, so VDD and VSS alternate every
37.8 um. The chip's feed must meet the following requirements, which are the
conditions under which the block's IR drop was analysed.

+------------+----------------------------------------------------------------+
| Item       | Requirement                                                    |
+============+================================================================+
| Direction  | East-west TopMetal2 straps across the whole block              |
+------------+----------------------------------------------------------------+
| Pitch      | one VDD and one VSS strap in every 100 um of the block's       |
|            | height, or closer. The analysis placed VDD at y = 50 + 100 k   |
|            | um and VSS at y = 100 + 100 k um in the block's coordinates    |
+------------+----------------------------------------------------------------+
| Width      | at least 5.0 um, the width of our TopMetal1 straps, so that    |
|            | every crossing is a 5.0 x 5.0 um square                        |
+------------+----------------------------------------------------------------+
| Via        | at every crossing of two straps of the same net, an array of   |
|            | TopVia2 that fills the crossing. At 5.0 um that is 2 x 2 cuts  |
|            | of 0.9 um at a pitch of 1.96 um, enclosed by 0.5 um of         |
|            | TopMetal1 and of TopMetal2 (kit rules TV2.a to TV2.d)          |
+------------+----------------------------------------------------------------+

Sign-off's static analysis places ideal sources at these crossings (891 of
them at 100 um) and takes the power of the testbench workload at the typical
corner. A trial with the straps at twice the pitch, 200 um per net, shows the
margin. Runs (ir-feed) records both runs.

+------------------------------+--------------------------+--------------------------------+
| Figure                       | Straps at 100 um         | Straps at 200 um               |
+==============================+==========================+================================+
| Feed points, VDD / VSS       | 441 / 450                | 245 / 250                      |
+------------------------------+--------------------------+--------------------------------+
| Static drop, VDD             | 0.220 % (2.64 mV)        | 0.225 % (2.69 mV)              |
+------------------------------+--------------------------+--------------------------------+
| Static drop, VSS             | 0.104 % (1.25 mV)        | 0.105 % (1.26 mV)              |
+------------------------------+--------------------------+--------------------------------+
| Limit of the specification   | 3 % per rail             | 3 % per rail                   |
+------------------------------+--------------------------+--------------------------------+
| Run                          | ``check-1`` (sign-off)   | ``ir200`` (sign-off ir only)   |
+------------------------------+--------------------------+--------------------------------+

The drop hardly moves with the pitch, because it arises in the block's own
grid between the TopMetal1 straps and the cells. Halving the number of feed
points raised the worst VDD drop by 0.05 mV. The pitch is nevertheless required at 100 um,
which is what the sign-off configuration states.

Our drop counts from the crossings, so the chip's own drop down to them adds
to it, and the sum is what the specification's 3 % per rail limits. The plan
gives the whole 3 % to this block, so the chip's share of the drop still has
to be agreed. The power of one copy is 29.4 mW with the testbench workload at
the typical corner (``check-1``), of which the clock takes 7.6 mW and the
SRAMs 1.2 mW, so four copies draw about 118 mW (estimate).

Clocks and resets
-----------------

The two clocks are unrelated. ``pix_clk`` runs everything except the register
bridge, and ``cfg_clk`` runs only the bridge at the west end. The SRAM
address, data and enable registers are launched on the falling edge of
``pix_clk`` inside the block.

The insertion delay is sign-off's mean clock arrival at the registers, with
the constraints' sg13g2_buf_4 on the clock pin and sign-off's parasitics, and
without derates. The range is that of the models' clock-tree arcs, from the
clock pin to the earliest and the latest register at a pin transition of
zero.

+-------------+----------+------------------------+------------------------+-------------+----------+
| Clock       | Period   | Runs                   | Insertion delay, slow  | Range at    | Pin      |
|             |          |                        | / typ / fast (ns)      | slow (ns)   | load,    |
|             |          |                        |                        |             | slow     |
+=============+==========+========================+========================+=============+==========+
| ``pix_clk`` | 8.695 ns | every register except  | 2.691 / 1.676 / 1.107  | 2.37 to     | 35 fF    |
|             |          | the register bridge    |                        | 3.06        |          |
+-------------+----------+------------------------+------------------------+-------------+----------+
| ``cfg_clk`` | 20 ns    | the register bridge    | 3.190 / 1.990 / 1.349  | 3.16 to     | 6 fF     |
|             |          |                        |                        | 3.17        |          |
+-------------+----------+------------------------+------------------------+-------------+----------+

The port budgets below count from the mean arrival, not from the clock pin,
so the chip's clock tree must allow for it. The timing models carry the
block's clock tree, and chip timing with propagated clocks sees it. Each
copy's ``pix_clk`` and ``cfg_clk`` must be balanced to its own arrival. The
clock tree is frozen for B.

Both resets are active low. They assert asynchronously and are released
through a reset synchronizer in their own domain, so the chip may drive them
from any source and may share one source between the copies. The port paths
are bounded to one ``pix_clk`` period and have no hold check. In
``test_mode`` each synchronizer is bypassed by its port.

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
above, with an sg13g2_buf_4 driving every input and 15 fF on every output. An
input delay is the time from that arrival until the input is valid at the
pin. An output delay is the time the chip needs from the pin to its capturing
register, before the next arrival. The minimum delays are zero, so the chip
must hold every input until the block's mean clock arrival. The budgets are
the same in both revisions.

The slacks of A are the worst over the bits of each group, timed on the block
with its functional constraints and sign-off's parasitics (``handoff-a``).

+------------------------+-------------+-----------+-----------+-------------+-------------+------------+
| Ports                  | Clock       | Input     | Output    | A setup     | A hold      | B          |
|                        |             | delay     | delay     | slack, slow | slack, fast |            |
|                        |             |           |           | (ns)        | (ns)        |            |
+========================+=============+===========+===========+=============+=============+============+
| ``pix_in_valid``,      | ``pix_clk`` | 3.5 ns    |           | +1.667      | +0.147      | see Runs   |
| ``pix_in_data``, flags |             |           |           |             |             | (eco-b)    |
+------------------------+-------------+-----------+-----------+-------------+-------------+------------+
| ``pix_in_ready``       | ``pix_clk`` |           | 3.5 ns    | +4.001      | +0.137      | see Runs   |
|                        |             |           |           |             |             | (eco-b)    |
+------------------------+-------------+-----------+-----------+-------------+-------------+------------+
| ``drop_out_valid``,    | ``pix_clk`` |           | 3.9 ns    | +3.577      | +0.143      | see Runs   |
| ``drop_out_code``,     |             |           |           |             |             | (eco-b)    |
| flags                  |             |           |           |             |             |            |
+------------------------+-------------+-----------+-----------+-------------+-------------+------------+
| ``drop_out_ready``     | ``pix_clk`` | 3.9 ns    |           | +2.245      | +0.120      | see Runs   |
|                        |             |           |           |             |             | (eco-b)    |
+------------------------+-------------+-----------+-----------+-------------+-------------+------------+
| ``reg_req``,           | ``cfg_clk`` | 10 ns     |           | +7.200      | +0.065      | see Runs   |
| ``reg_we``,            |             |           |           |             |             | (eco-b)    |
| ``reg_addr``,          |             |           |           |             |             |            |
| ``reg_wdata``          |             |           |           |             |             |            |
+------------------------+-------------+-----------+-----------+-------------+-------------+------------+
| ``reg_ack``,           | ``cfg_clk`` |           | 10 ns     | +7.991      | +0.263      | see Runs   |
| ``reg_rdata``          |             |           |           |             |             | (eco-b)    |
+------------------------+-------------+-----------+-----------+-------------+-------------+------------+
| ``scan_in``            | ``pix_clk`` | 1.74 ns   |           | +0.916      | +4.305      | see Runs   |
|                        |             |           |           |             |             | (eco-b)    |
+------------------------+-------------+-----------+-----------+-------------+-------------+------------+
| ``scan_out``           | none        |           | bound of  | +5.299      | none        | see Runs   |
|                        |             |           | 8.695 ns  |             |             | (eco-b)    |
+------------------------+-------------+-----------+-----------+-------------+-------------+------------+
| ``pix_rst_n``,         | none        | bound of  |           | +6.798      | none        | see Runs   |
| ``cfg_rst_n``          |             | 8.695 ns  |           |             |             | (eco-b)    |
+------------------------+-------------+-----------+-----------+-------------+-------------+------------+

Inside the block, a pixel input has 8.695 - 3.5 - 0.261 = 4.93 ns from its
north pin to its register, and a drop output 8.695 - 3.9 - 0.261 = 4.53 ns
from its register to its south pin. The figure of 0.261 ns is the setup
uncertainty of ``pix_clk``. ``test_mode`` and ``scan_en`` are static and must
be tied low in functional operation.

Scan
----

The block has full scan in four chains, from ``scan_in[i]`` to
``scan_out[i]``, all on the west edge. The chains were stitched by location,
and the falling-edge SRAM registers head each chain, so no lockup is needed
between them and the rest. The 89 ``cfg_clk`` registers end chain 0 behind a
lockup latch (sg13g2_dllrq_1). The flops and chains are frozen for B.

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
  before the next one, counted from the mean clock arrival. A has +9.368 ns
  of setup slack at slow and +0.059 ns of hold slack at fast in this mode
  (``check-1``).

The chains of the four copies can run side by side on 16 chip pins, or be
joined. Where they are joined, a lockup latch between copies avoids a hold
race at each join. The shift constraints are part of the views
(``regulus_ht_shift.sdc``), but the timing models cover the functional mode
only, so shift is timed at the chip on the netlist with the parasitics.

Revision B
----------

B is made by a script on A's routed database (``make eco``, ``make gds-b``)
and has its own sign-off configuration with the same limits. Its views are
written as A's, from B's layout and B's constraints, with
``make handoff REV=b`` (or ``make handoff-b``) into ``build/handoff_b/``.

+------------------------------------+------------------------+--------------------------------+
| Item                               | A                      | B                              |
+====================================+========================+================================+
| Hold uncertainty, both clocks and  | 40 ps                  | 60 ps                          |
| modes                              |                        |                                |
+------------------------------------+------------------------+--------------------------------+
| Maximum transition                 | 1.5 ns                 | 1.0 ns                         |
+------------------------------------+------------------------+--------------------------------+
| Cells                              | the flow's             | A's, with up to 1,500 cells    |
|                                    |                        | added or resized and up to 500 |
|                                    |                        | moved, no logic changed        |
+------------------------------------+------------------------+--------------------------------+
| Outline, pins, supply straps,      | as above               | unchanged                      |
| clock tree, flops and scan chains  |                        |                                |
+------------------------------------+------------------------+--------------------------------+
| Setup WNS, slow, functional (ns)   | +0.691 (``check-1``)   | see Runs (eco-b)               |
+------------------------------------+------------------------+--------------------------------+
| Hold WNS, fast, both modes (ns)    | +0.059 (``check-1``)   | see Runs (eco-b)               |
+------------------------------------+------------------------+--------------------------------+
| Insertion delay, slow / typ / fast | as above               | see Runs (eco-b)               |
| (ns)                               |                        |                                |
+------------------------------------+------------------------+--------------------------------+
| Port slacks                        | as above               | see Runs (eco-b)               |
+------------------------------------+------------------------+--------------------------------+
| Static IR drop, VDD / VSS          | 0.220 % / 0.104 %      | see Runs (eco-b)               |
|                                    | (``check-1``)          |                                |
+------------------------------------+------------------------+--------------------------------+
| Power, workload, typical           | 29.4 mW (``check-1``)  | see Runs (eco-b)               |
+------------------------------------+------------------------+--------------------------------+
| Hold buffers, share of cell area   | 0.23 % (``rebuild-1``) | see Runs (eco-b)               |
+------------------------------------+------------------------+--------------------------------+
| Agreement of models and block      | within 6.3 ps          | see Runs (eco-b)               |
|                                    | (``handoff-a``)        |                                |
+------------------------------------+------------------------+--------------------------------+

The pins, outline and supply pins are the same, so a chip floorplan made for
A takes B unchanged. B's views replace A's as a set, because the netlist,
parasitics and models change with the ECO.

Hand-off views
--------------

``make handoff`` writes A's views into ``build/handoff/`` from the final
database and DEF of the flow, and runs the flow first if that is out of date.
On the final layout of A the views and their checks took 72 s on 4 threads.
Every view is checked at the end, and the target fails if a check fails.

+----------------------------+--------------------------------------------------------------+
| File                       | Content                                                      |
+============================+==============================================================+
| ``regulus_ht.gds``         | Layout with the standard cells and SRAMs merged in, as the   |
|                            | flow streams it                                              |
+----------------------------+--------------------------------------------------------------+
| ``regulus_ht.lef``         | Abstract. Outline, signal pins with their antenna figures,   |
|                            | VDD and VSS straps as pins, and obstructions on Metal1 to    |
|                            | TopMetal1 over the whole outline                             |
+----------------------------+--------------------------------------------------------------+
| ``regulus_ht.v``           | Netlist of the final layout, without fill cells and supply   |
|                            | connections                                                  |
+----------------------------+--------------------------------------------------------------+
| ``regulus_ht_func.sdc``,   | Constraints of each mode as the timer reads them, written    |
| ``regulus_ht_shift.sdc``   | out: clocks, uncertainties, 5 % derates, case analysis, port |
|                            | delays and exceptions. Each port delay names the register    |
|                            | whose clock arrival is nearest the mean as its reference     |
|                            | pin. The driving cells name no library, so each corner takes |
|                            | its own sg13g2_buf_4                                         |
+----------------------------+--------------------------------------------------------------+
| ``regulus_ht_CORNER.spef`` | Parasitics of the corner, extracted from the final DEF with  |
|                            | the kit's LEF and rules as sign-off extracts them            |
+----------------------------+--------------------------------------------------------------+
| ``regulus_ht_CORNER.lib``  | Timing model of the corner in the functional mode, written   |
|                            | in a session with only that corner's libraries and           |
|                            | parasitics, from the functional constraints without their    |
|                            | driving cells                                                |
+----------------------------+--------------------------------------------------------------+
| ``logs/``                  | Logs of every session, with the block's own timing of each   |
|                            | mode at each corner                                          |
+----------------------------+--------------------------------------------------------------+
| ``check_views.log``        | Results of the checks below                                  |
+----------------------------+--------------------------------------------------------------+

+---------------------+--------------------------------------+------------------------------------+
| Corner              | Libraries                            | Parasitics                         |
+=====================+======================================+====================================+
| ``slow_1p08V_125C`` | cells and SRAM at 1.08 V, 125 C      | nominal rules, capacitance +12 %   |
+---------------------+--------------------------------------+------------------------------------+
| ``typ_1p20V_25C``   | cells and SRAM at 1.20 V, 25 C       | nominal rules                      |
+---------------------+--------------------------------------+------------------------------------+
| ``fast_1p32V_m40C`` | cells at 1.32 V, -40 C, SRAM at 1.32 | nominal rules, capacitance -12 %   |
|                     | V, -55 C (its only fast view)        |                                    |
+---------------------+--------------------------------------+------------------------------------+

The slow and fast parasitics carry their scale in the ``*C_UNIT`` line of the
header (1.12 PF and 0.88 PF), and resistance is nominal in all three. A SPEF
reader must honour that unit. On A the three files are byte for byte those of
sign-off's own extraction, apart from the date, and the written constraints
read back with them give sign-off's worst slacks within 2 ps.

For a flat chip run, the netlist and the parasitics of each corner serve
instead of the models, with the parasitics read once for each copy under its
instance path.

Timing models and derates
~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer puts the constraints' 5 % derates into the checks of a model
(setup, hold, minimum pulse width and minimum period), but not into its delay
arcs (clock to output and the clock-tree arcs). It puts no clock uncertainty
into setup and hold, and the block's setup uncertainty only into the minimum
period. The chip must therefore time every copy as follows.

* Derate the copies' cell delays by 0.95 early and 1.05 late, as any other
  cell (``set_timing_derate -early 0.95 -cell_delay`` and
  ``set_timing_derate -late 1.05 -cell_delay``, on the copies or on the whole
  design). Without it the latest clock to output reads 0.16 ns early at slow
  and the earliest 0.17 ns late.
* Leave the copies' checks without derates (no ``-cell_check`` derate on
  them), since the checks already contain the block's derates. A derate
  given without a type, as in the written constraints, covers cell and net
  delays only.
* Apply the chip's own clock uncertainty to the paths through the ports. The
  block's constraints have 40 ps of hold uncertainty in A and 60 ps in B.
* Drive the clock pins with propagated clocks, so that the clock-tree arcs
  give the insertion delay.

``make handoff`` holds the models to this. It times one input arc
(``pix_in_valid``, setup and hold) and one output arc (``drop_out_valid``,
latest and earliest clock to output) on the block, with its constraints and
the views' parasitics, and times the same arcs on the models with these
derates, the constraints' drivers and loads, and no uncertainty. Every figure
must agree within 10 ps. On A the largest difference was 6.3 ps. Every
figure of the models reads as if the clock arrived 2 to 6 ps later than in
the block: setup times 2.1 to 4.6 ps shorter, hold times 3.1 to 5.2 ps longer
and clock to output 2.5 to 6.3 ps later. That is optimistic by up to 4.6 ps
for setup at our inputs and by up to 4.7 ps for hold behind our outputs, and
the chip's margins must cover it. The cause is the sg13g2_buf_4 on the clock
pin, which drives the pin's capacitance as one lump in the model, where the
block's own timing sees the resistance of the clock net. In a trial at slow
without drivers the two agreed within 1 ps. Runs (handoff) gives the
comparison.

The models hold the functional mode only, with ``scan_en`` and ``test_mode``
at 0, so ``scan_in`` has no timing arc in them. The maximum delay on
``scan_out`` and its hold exception are not in the models, because the model
writer leaves out exceptions given by their end points.

Checks
~~~~~~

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
* Agreement: the arcs above agree with the block within 10 ps at every
  corner, with the derates that the chip applies.

The first three were seen to fail, with 112 failures, on a copy of the views
with one pin moved to the west edge on Metal3, one pin removed, the clock
attribute taken off ``cfg_clk`` in the typical model and the slow model in
place of the fast one. The agreement check was seen to fail on a slow model
written from the flow's own parasitics (Runs, handoff). On A the checks pass
with these figures, from the models without derates.

+---------------------+---------+--------------------------+------------------------------+
| Corner              | Outputs | Earliest clock to output | Latest clock to output       |
+=====================+=========+==========================+==============================+
| ``slow_1p08V_125C`` | 54      | 3.216 ns                 | 5.795 ns (``scan_out[3]``)   |
+---------------------+---------+--------------------------+------------------------------+
| ``typ_1p20V_25C``   | 54      | 1.998 ns                 | 3.471 ns                     |
+---------------------+---------+--------------------------+------------------------------+
| ``fast_1p32V_m40C`` | 54      | 1.317 ns                 | 2.183 ns                     |
+---------------------+---------+--------------------------+------------------------------+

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
  Supplies and the TopMetal2 feed.
* The block was built and checked in its own orientation (R0) only.

What is not checked
-------------------

* The chip's part of the supply. Sign-off feeds the block at ideal points on
  its TopMetal1 straps, so neither the resistance of the chip's straps nor
  that of the TopVia2 arrays is in our figures. Only the strap offsets above
  were analysed, at 100 and 200 um.
* Timing of the four copies in the chip, flat or with the models. The models
  were compared with the block at one input and one output arc per corner.
* Shift mode through the models, which cover the functional mode only.
* The written constraints were read back against the block once, on A
  (Runs, handoff), and are not read back by ``make handoff``.
* Metal density, since the block has no fill, and orientations other than R0.
* Everything of B until its layout exists.
