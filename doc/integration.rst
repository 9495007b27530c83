Regulus-HT integration notes
============================

Regulus-HT (``regulus_ht``) is one hard block in IHP SG13G2 that halftones a
2,048-pixel stripe of six-ink pixels into 12-bit drop codes. It contains eight
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and about 32,000 logic cells. The printer
controller places it four times, once per stripe of the print bar, between the
color converter to the north and the print-bar formatter to the south. What
happens at the ports and registers is specified in the Regulus-HT interface,
and the function in the Regulus-HT plan and specification.

Regulus-HT is delivered at seven levels. A is the routed layout of the flow.
B is an ECO on A's routed database that adds and resizes buffers for a hold
uncertainty of 60 ps and a transition limit of 1.0 ns, with the clock tree,
macros, pins, flops and power grid frozen. The outline, pins, supplies,
clocks and scan chains below therefore hold for both. The section on
revision B lists what differs. The 130 MHz grade is A's RTL built again for
a 7.692 ns pixel clock into the same slot, and its own section lists what
differs from A. C is a functional ECO on B's routed database that changes
the register bridge and the register file, so that an access held through a
cfg reset is made once. Its section lists what differs from B. The
derivative D has C's ports and function, with four 1024x64 SRAMs in a
smaller outline of its own, and its section lists what differs from C. D1
has D's RTL and layout, and its section says so. D2 is D's next stepping,
laid out again in D's floorplan with clock gates on the register file, and
its section lists what differs from D.

The figures come from the layouts of release 1.7, which the release run
``release-9`` rebuilds byte for byte. Their DEF sha256 prefixes are
bbaf9dfc6202 (A), 0b115348282d (B), 910af02fd080 (C), 84874a6a54ec (the
grade), e074f6ead122 (D and D1) and f3ccc3c9879b (D2). Two sign-off runs
with ``--only`` were made on each layout:

* The record runs ``record_a``, ``record_b``, ``record_c``, ``record_130``,
  ``record_d``, ``record_d1`` and ``record_d2`` ran the bench, placement,
  size, constraint, exception, slack, power and routing checks. Every
  timing figure below is timed on their parasitics, and the power figures
  are theirs.
* The runs ``try_a``, ``try_b``, ``try_c``, ``try_g130``, ``try_d`` and
  ``try_d2`` added the equivalence, structure, crossing, electrical, clock
  and IR checks on the same layouts. They give the insertion delays,
  sign-off's skew and the IR drop.

The hand-off views of every level were written from the same layouts, and
their parasitics are the record runs' files byte for byte, apart from the
date. Each table names its source, and a figure from an earlier layout
names that layout.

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
| North | Metal4 | 53   | x 2,042.40 to 2,149.92   | ``pix_in_valid``, ``pix_in_ready``,           |
|       |        |      |                          | ``pix_in_data[47:0]``, ``pix_in_sol``,        |
|       |        |      |                          | ``pix_in_eol``, ``pix_in_sof``                |
+-------+--------+------+--------------------------+-----------------------------------------------+
| South | Metal4 | 17   | x 1,614.24 to 1,883.04   | ``drop_out_valid``, ``drop_out_ready``,       |
|       |        |      |                          | ``drop_out_code[11:0]``, ``drop_out_sol``,    |
|       |        |      |                          | ``drop_out_eol``, ``drop_out_sof``            |
+-------+--------+------+--------------------------+-----------------------------------------------+
| West  | Metal3 | 89   | y 468.30 to 708.54       | clocks, resets, register port, test and scan  |
+-------+--------+------+--------------------------+-----------------------------------------------+

The north and south pins stand at least 0.96 um apart, and the west pins
0.84 um. The west pins are grouped as follows. The clock, reset and
``test_mode`` pins stand among the register port's pins.

+-------------------------------------------------------+--------------------+
| Ports                                                 | y (um)             |
+=======================================================+====================+
| ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, | 468.30 to 552.30   |
| ``reg_ack``, ``reg_rdata``                            |                    |
+-------------------------------------------------------+--------------------+
| ``pix_clk``, ``cfg_clk``, ``pix_rst_n``,              | 514.50 to 523.74   |
| ``cfg_rst_n``, ``test_mode``                          |                    |
+-------------------------------------------------------+--------------------+
| ``scan_out[3:0]``                                     | 553.14 to 555.66   |
+-------------------------------------------------------+--------------------+
| ``scan_en``                                           | 572.46             |
+-------------------------------------------------------+--------------------+
| ``scan_in[3:0]``                                      | 704.34 to 708.54   |
+-------------------------------------------------------+--------------------+

The SRAM strips along both long edges block Metal1 to Metal4 outside the logic
band, so the west pins all lie between y = 468 and 709 um. Every copy needs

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
corner. The pitch trial, with the straps at twice the pitch, ran on the
earlier layout ``rebuild-1`` (Runs, ir-feed), so its two columns are compared
with each other, not with the layouts of release 1.7.

+----------------------------+-------------------+-------------------+-------------------+-------------------+
| Figure                     | A, 100 um         | B, 100 um         | ``rebuild-1``,    | ``rebuild-1``,    |
|                            |                   |                   | 100 um            | 200 um            |
+============================+===================+===================+===================+===================+
| Feed points, VDD / VSS     | 441 / 450         | 441 / 450         | 441 / 450         | 245 / 250         |
+----------------------------+-------------------+-------------------+-------------------+-------------------+
| Static drop, VDD           | 0.108 % (1.30 mV) | 0.108 % (1.30 mV) | 0.220 % (2.64 mV) | 0.225 % (2.69 mV) |
+----------------------------+-------------------+-------------------+-------------------+-------------------+
| Static drop, VSS           | 0.081 % (0.97 mV) | 0.081 % (0.97 mV) | 0.104 % (1.25 mV) | 0.105 % (1.26 mV) |
+----------------------------+-------------------+-------------------+-------------------+-------------------+
| Run                        | ``try_a``         | ``try_b``         | ``check-1``       | ``ir200``         |
+----------------------------+-------------------+-------------------+-------------------+-------------------+

The specification allows 3 % per rail. The drop hardly moves with the pitch,
because it arises in the block's own grid between the TopMetal1 straps and
the cells. Halving the number of feed points raised the worst VDD drop by
0.05 mV. The worst VDD point is a single clock buffer in every run, near
(2,168, 196) um in A and B and near (1,595, 733) um in ``rebuild-1``, so that
figure follows the cell placed there. The average VDD drop at 100 um is
0.06 mV on every layout (the VDD logs of ``check-1``, ``try_a`` and
``try_b``). The pitch is nevertheless required at 100 um, which is what the
sign-off configuration states.

Our drop counts from the crossings. The specification gives this block the
whole 3 % per rail, and the project has one level, so the chip's drop down to
its TopMetal2 crossings belongs to the chip's own budget (Design review,
DR17). The power of one copy is 29.8 mW in both revisions with the
testbench workload at the typical corner (``record_a``, ``record_b``), of
which the clock takes 7.8 mW and the SRAMs 1.2 mW, so four copies draw about
119 mW (estimate).

Clocks and resets
-----------------

The two clocks are unrelated. ``pix_clk`` runs everything except the register
bridge, and ``cfg_clk`` runs only the bridge at the west end. The SRAM
address, data and enable registers are launched on the falling edge of
``pix_clk`` inside the block.

The insertion delay is sign-off's mean clock arrival at the registers, with
the constraints' sg13g2_buf_4 on the clock pin and sign-off's parasitics, and
without derates (``try_a`` for A, ``try_b`` for B). The range is that of the
models' clock-tree arcs to a rising edge at the register clock pins, from the
clock pin to the earliest and the latest register at a pin transition of
zero, and the pin load is the clock pin's capacitance in the slow model
(``make handoff``, ``make handoff-b``).

+-------------+----------+-----------------------+-----------------------+-----------------------+-------------+---------+
| Clock       | Period   | Runs                  | Insertion delay,      | Insertion delay,      | Range at    | Pin     |
|             |          |                       | A, slow / typ / fast  | B, slow / typ / fast  | slow, A / B | load,   |
|             |          |                       | (ns)                  | (ns)                  | (ns)        | slow    |
+=============+==========+=======================+=======================+=======================+=============+=========+
| ``pix_clk`` | 8.695 ns | every register except | 2.643 / 1.642 / 1.078 | 2.644 / 1.642 / 1.079 | 2.41 to     | 43 fF   |
|             |          | the register bridge   |                       |                       | 2.70 /      |         |
|             |          |                       |                       |                       | 2.41 to     |         |
|             |          |                       |                       |                       | 2.71        |         |
+-------------+----------+-----------------------+-----------------------+-----------------------+-------------+---------+
| ``cfg_clk`` | 20 ns    | the register bridge   | 2.528 / 1.576 / 1.065 | 2.528 / 1.576 / 1.065 | 2.49 to     | 6.5 fF  |
|             |          |                       |                       |                       | 2.50, both  |         |
+-------------+----------+-----------------------+-----------------------+-----------------------+-------------+---------+

The clock tree balances the gated branches against the free registers
(Runs, clock-skew). The skew over the 5,037 ``pix_clk`` registers is
0.253 ns at slow and 0.185 ns at fast on A (``make clock-report`` with the
parasitics of ``record_a``), and sign-off's skew figure is 0.254 ns on A and
0.263 ns on B. ``cfg_clk`` arrives 0.12 ns before ``pix_clk`` at slow and
0.01 ns at fast, which matters in the shift mode, where one tester clock
drives both.

The port budgets below count from the mean arrival, not from the clock pin,
so the chip's clock tree must allow for it. The timing models carry the
block's clock tree, and chip timing with propagated clocks sees it. Each
copy's ``pix_clk`` and ``cfg_clk`` must be balanced to its own arrival. The
clock tree is frozen for B, whose ``pix_clk`` mean still reads 1 ps later at
slow.

Both resets are active low. They assert asynchronously and are released
through a reset synchronizer in their own domain, so the chip may drive them
from any source and may share one source between the copies. The port paths
are bounded to one ``pix_clk`` period and have no hold check. In
``test_mode`` each synchronizer is bypassed by its port. Each reset must be
low for at least 5 ns at the block's pin, with a transition of at most 1 ns.

* A pixel reset alone returns the whole pixel domain, the register file
  included, to its reset state. ``pix_in_ready`` and ``drop_out_valid`` stay
  low until the reset has ended and ``ENABLE`` is set again, and ``reg_ack``
  follows the interface's rule (Regulus-HT interface, Register port).
* A cfg reset alone clears only the register bridge, and halftoning goes on
  with the current configuration. In A, B and the 130 MHz grade the register
  port's host must be reset with ``cfg_rst_n`` too, or drop ``reg_req`` while
  ``cfg_rst_n`` is low. There a request held through a cfg reset is issued
  again when the bridge leaves its reset, so an access that had already
  passed to the pixel side is made twice, and an ``APPLY`` made twice can
  start a second apply (Design review, DR18). C needs no such workaround
  (Revision C).
* ``reg_ack`` stays low during a cfg reset, and from the third ``cfg_clk``
  edge of a pixel reset until it ends. An acknowledge on the first two edges
  reports an access that the pixel reset then undoes, so the chip's register
  driver must write the configuration again after every pixel reset, as the
  interface describes.
* At every level the bridge waits for ``reg_req`` low after every
  acknowledge, through a pixel reset or a cfg reset, so the host may hold
  ``reg_req`` as long as the four-phase handshake allows. The host must lower
  ``reg_req`` within seven ``cfg_clk`` edges, counted from the first edge
  that sees ``reg_ack`` high, only if a cfg reset can overlap a pixel reset
  while it holds an acknowledged request, since both resets together clear
  the wait as power-up does (Regulus-HT interface, Wait after an
  acknowledge; Design review, DR38).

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

The slacks are the worst over the bits of each group, timed on the block with
its functional constraints and the record runs' parasitics, setup at slow
and hold at fast (the block timing logs of ``make handoff`` for A and
``make handoff-b`` for B). B's hold slacks include its 60 ps of hold
uncertainty.

+------------------------+-------------+----------+-----------+--------+--------+--------+--------+
| Ports                  | Clock       | Input    | Output    | A      | A hold | B      | B hold |
|                        |             | delay    | delay     | setup  | (ns)   | setup  | (ns)   |
|                        |             |          |           | (ns)   |        | (ns)   |        |
+========================+=============+==========+===========+========+========+========+========+
| ``pix_in_valid``,      | ``pix_clk`` | 3.5 ns   |           | +1.364 | +0.066 | +1.361 | +0.113 |
| ``pix_in_data``, flags |             |          |           |        |        |        |        |
+------------------------+-------------+----------+-----------+--------+--------+--------+--------+
| ``pix_in_ready``       | ``pix_clk`` |          | 3.5 ns    | +3.992 | +0.208 | +3.964 | +0.154 |
+------------------------+-------------+----------+-----------+--------+--------+--------+--------+
| ``drop_out_valid``,    | ``pix_clk`` |          | 3.9 ns    | +3.632 | +0.127 | +3.605 | +0.114 |
| ``drop_out_code``,     |             |          |           |        |        |        |        |
| flags                  |             |          |           |        |        |        |        |
+------------------------+-------------+----------+-----------+--------+--------+--------+--------+
| ``drop_out_ready``     | ``pix_clk`` | 3.9 ns   |           | +2.167 | +0.210 | +2.165 | +0.190 |
+------------------------+-------------+----------+-----------+--------+--------+--------+--------+
| ``reg_req``,           | ``cfg_clk`` | 10 ns    |           | +7.075 | +0.096 | +7.075 | +0.076 |
| ``reg_we``,            |             |          |           |        |        |        |        |
| ``reg_addr``,          |             |          |           |        |        |        |        |
| ``reg_wdata``          |             |          |           |        |        |        |        |
+------------------------+-------------+----------+-----------+--------+--------+--------+--------+
| ``reg_ack``,           | ``cfg_clk`` |          | 10 ns     | +7.710 | +0.289 | +7.710 | +0.269 |
| ``reg_rdata``          |             |          |           |        |        |        |        |
+------------------------+-------------+----------+-----------+--------+--------+--------+--------+
| ``scan_in``            | ``pix_clk`` | 1.74 ns  |           | +0.928 | +4.335 | +0.927 | +4.315 |
+------------------------+-------------+----------+-----------+--------+--------+--------+--------+
| ``scan_out``           | none        |          | bound of  | +5.291 | none   | +5.291 | none   |
|                        |             |          | 8.695 ns  |        |        |        |        |
+------------------------+-------------+----------+-----------+--------+--------+--------+--------+
| ``pix_rst_n``,         | none        | bound of |           | +7.239 | none   | +7.239 | none   |
| ``cfg_rst_n``          |             | 8.695 ns |           |        |        |        |        |
+------------------------+-------------+----------+-----------+--------+--------+--------+--------+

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
between them and the rest. The 90 ``cfg_clk`` registers end chain 0 behind a
lockup latch (sg13g2_dllrq_1). The flops and chains are frozen for B.

+-------+--------+--------------------------+
| Chain | Flops  | Falling-edge flops first |
+=======+========+==========================+
| 0     | 1,282  | 184                      |
+-------+--------+--------------------------+
| 1     | 1,282  | 103                      |
+-------+--------+--------------------------+
| 2     | 1,282  | 23                       |
+-------+--------+--------------------------+
| 3     | 1,281  | 266                      |
+-------+--------+--------------------------+

The 5,127 flops are every register of the block. The lengths are from the
scan stage of the flow, which the final layout keeps.

* ``test_mode`` = 1 for the whole test. It bypasses the reset synchronizers
  and holds every SRAM bank disabled.
* ``scan_en`` = 1 while shifting. It also opens every clock gate.
* Both clocks run at 25 MHz from the tester and are timed together. One load
  of the longest chain takes 1,282 cycles, which is 51.3 us.
* In shift, every pin is driven 8 ns after the tester's edge and strobed 8 ns
  before the next one, counted from the mean clock arrival. In this mode A
  has +9.377 ns of setup slack at slow and +0.036 ns of hold slack at fast
  (``try_a``), and B +9.376 ns and +0.042 ns (``try_b``).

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

+------------------------------------+-------------------------------+-------------------------------+
| Item                               | A                             | B                             |
+====================================+===============================+===============================+
| Hold uncertainty, both clocks and  | 40 ps                         | 60 ps                         |
| modes                              |                               |                               |
+------------------------------------+-------------------------------+-------------------------------+
| Maximum transition, and the worst  | 1.5 ns, worst 1.116 ns        | 1.0 ns, worst 0.902 ns        |
| at slow                            | (``make b-readiness`` with    | (the ECO's final check)       |
|                                    | the parasitics of             |                               |
|                                    | ``record_a``)                 |                               |
+------------------------------------+-------------------------------+-------------------------------+
| Maximum input transition in the    | 1.5 ns                        | 1.0 ns                        |
| models                             |                               |                               |
+------------------------------------+-------------------------------+-------------------------------+
| Cells                              | the flow's                    | A's, with 199 added, 9        |
|                                    |                               | resized and 1 moved, none     |
|                                    |                               | removed (the ECO's log)       |
+------------------------------------+-------------------------------+-------------------------------+
| Outline, pins, supply straps,      | as above                      | unchanged (``try_b``, frozen  |
| clock tree, flops and scan chains  |                               | check)                        |
+------------------------------------+-------------------------------+-------------------------------+
| Setup WNS, slow, functional (ns)   | +0.427 (``record_a``)         | +0.415 (``record_b``)         |
+------------------------------------+-------------------------------+-------------------------------+
| Hold WNS, fast, both modes (ns)    | +0.036 (``record_a``)         | +0.042 (``record_b``)         |
+------------------------------------+-------------------------------+-------------------------------+
| Insertion delay, port slacks       | see Clocks and resets and     | the same tables               |
|                                    | Port timing budgets           |                               |
+------------------------------------+-------------------------------+-------------------------------+
| Static IR drop, VDD / VSS          | 0.108 % / 0.081 %             | 0.108 % / 0.081 %             |
|                                    | (``try_a``)                   | (``try_b``)                   |
+------------------------------------+-------------------------------+-------------------------------+
| Power, workload, typical           | 29.8 mW (``record_a``)        | 29.8 mW (``record_b``)        |
+------------------------------------+-------------------------------+-------------------------------+
| Hold buffers, share of cell area   | 0.12 % (784 of 680,924 um2,   | 0.30 % (2,065 of 682,501 um2, |
|                                    | the flow's final stage)       | the ECO's final step)         |
+------------------------------------+-------------------------------+-------------------------------+
| Agreement of models and block      | within 6.6 ps                 | within 6.3 ps                 |
|                                    | (``make handoff``)            | (``make handoff-b``)          |
+------------------------------------+-------------------------------+-------------------------------+

The pins, outline and supply pins are the same, so a chip floorplan made for
A takes B unchanged. B's views replace A's as a set, because the netlist,
parasitics and models change with the ECO. For the chip the differences are
these:

* Every input of B's models has a maximum transition of 1.0 ns, so the
  chip's drivers must meet B's limit at the block's pins.
* B's hold slacks at the ports are 20 ps lower, by the added uncertainty,
  but for three groups. That of ``pix_in_ready`` is 54 ps lower, that of
  the drop outputs 13 ps lower and that of the pixel inputs 47 ps higher.
* The clock-tree arcs of the two model sets differ by at most 15 ps at zero
  pin transition. The earliest and latest clock to output of the checks
  below differ by at most 88 ps (the earliest at slow, 3.165 ns in B against
  3.077 ns in A), so most of that change lies between the registers and the
  pins.

The 130 MHz grade
-----------------

The grade ``regulus_ht_130`` runs ``pix_clk`` at 7.692 ns and fills the same
slots. It is built from the RTL by the flow with its own settings (``make
gds-130``), and its views come from ``make handoff-130`` into
``build/handoff_130/`` under the same cell and file names as A's. Its
outline, macros, pins with their order, and the Metal5 and TopMetal1 grid
are A's. Sign-off's frozen check held outline, pins, pin order and
TopMetal1 to A's DEF (``try_g130``), and the pin sections of the two DEFs
are identical. A chip floorplan made for A therefore takes the grade
unchanged, with the same TopMetal2 feed.

The timing and power figures below are those of ``record_130`` and
``record_a``, the insertion and IR figures those of ``try_g130`` and
``try_a``, and the areas those of the flow's final stage.

+------------------------------------+-------------------------------+-------------------------------+
| Item                               | A                             | Grade                         |
+====================================+===============================+===============================+
| ``pix_clk`` period, setup          | 8.695 ns, 0.261 ns            | 7.692 ns, 0.231 ns            |
| uncertainty                        |                               |                               |
+------------------------------------+-------------------------------+-------------------------------+
| Hold uncertainty, maximum          | 40 ps, 1.5 ns                 | 60 ps, 1.0 ns                 |
| transition                         |                               |                               |
+------------------------------------+-------------------------------+-------------------------------+
| Port delays outside the block      | pixel input 3.5 ns, drop      | the same                      |
|                                    | output 3.9 ns, register port  |                               |
|                                    | 10 ns                         |                               |
+------------------------------------+-------------------------------+-------------------------------+
| Setup WNS, slow, functional (ns)   | +0.427                        | +0.211                        |
+------------------------------------+-------------------------------+-------------------------------+
| Hold WNS, fast, both modes (ns)    | +0.036                        | +0.047                        |
+------------------------------------+-------------------------------+-------------------------------+
| ``pix_clk`` insertion, slow / fast | 2.64 / 1.08 ns                | 2.37 / 1.00 ns                |
+------------------------------------+-------------------------------+-------------------------------+
| Power, workload, typical           | 29.8 mW                       | 33.5 mW                       |
+------------------------------------+-------------------------------+-------------------------------+
| Static IR drop, VDD / VSS          | 0.108 % / 0.081 %             | 0.045 % / 0.036 %             |
+------------------------------------+-------------------------------+-------------------------------+
| Standard-cell area                 | 680,924 um2                   | 696,819 um2                   |
+------------------------------------+-------------------------------+-------------------------------+
| Scan chains                        | 1,282 / 1,282 / 1,282 / 1,281 | the same lengths, its own     |
|                                    | flops                         | order of flops                |
+------------------------------------+-------------------------------+-------------------------------+

For the chip the differences are these:

* The timing models are the grade's own. Clock to output at slow spans
  2.87 to 5.33 ns against A's 3.08 to 5.79 ns over all 54 outputs, and the
  port budgets are A's in nanoseconds, so the neighbours keep their 3.5 and
  3.9 ns. The grade's clock arrives about 0.3 ns earlier than A's. The
  models agree with the block within 6 ps (``make handoff-130``).
* The chip's clock for the copies runs at 7.692 ns, and every input of the
  models has a maximum transition of 1.0 ns, as in B.
* Each copy draws about 12% more at the workload, and four copies about
  134 mW (estimate).

* Nothing changes in the footprint, the supplies or the scan pins. The scan
  chains keep their lengths, but a pattern set made for A does not fit the
  grade, whose flops are stitched in another order.

Revision C
----------

C (``regulus_ht_c``) is a functional ECO on B's routed database
(``make eco-c``, ``make gds-c``), with its own sign-off configuration under
B's limits. It removes DR18, so an access that the host holds through a cfg
reset is made once.

No port changed. C has B's ports, with the same names, directions and
widths, and B's pins in the same order and places, B's outline, macros and
supply straps, clocks and port budgets. A chip floorplan made for B takes C
unchanged, with the same TopMetal2 feed. The access tag that the ECO adds
stays inside the block. What changed is the behaviour of the register port
across a cfg reset ("Regulus-HT interface", Register port across a cfg
reset):

+------------------------------------+--------------------------------------+--------------------------------------+
| Case                               | A, B and the 130 MHz grade           | C                                    |
+====================================+======================================+======================================+
| Access held through a cfg reset    | Issued again when the bridge leaves  | Made once and acknowledged after the |
|                                    | the reset, so made twice if the      | reset                                |
|                                    | pixel side had made it before (DR18) |                                      |
+------------------------------------+--------------------------------------+--------------------------------------+
| Request raised during a cfg reset  | A new access, made once              | The same                             |
| or in the first ``cfg_clk`` cycle  |                                      |                                      |
| after it                           |                                      |                                      |
+------------------------------------+--------------------------------------+--------------------------------------+
| Request lowered in a cfg reset     | A new access, made again             | The same                             |
| before its acknowledge, then       |                                      |                                      |
| raised again                       |                                      |                                      |
+------------------------------------+--------------------------------------+--------------------------------------+
| Access cut short by a pixel reset  | Made again after it on the reset     | The same                             |
|                                    | register file                        |                                      |
+------------------------------------+--------------------------------------+--------------------------------------+
| Reset of the register port's host  | ``cfg_rst_n``, or ``reg_req``        | Any                                  |
|                                    | lowered while ``cfg_rst_n`` is low   |                                      |
+------------------------------------+--------------------------------------+--------------------------------------+

C needs no workaround, and its host may be on any reset. A, B and the grade
still need it: their host must be reset with ``cfg_rst_n``, or lower
``reg_req`` while ``cfg_rst_n`` is low. A host wired that way works
unchanged with C, so a chip that may carry any of them can keep it. No
register tells C from B, so software can't read the stepping.

For the chip the other differences from B are these:

* The netlist, the parasitics and the timing models change with the ECO, so
  C's views replace B's as a set.
* The ECO adds seven registers. The four on ``cfg_clk`` end chain 0 behind
  its lockup latch with the bridge's other registers, and the three on
  ``pix_clk`` join the same chain ahead of the latch. Chain 0 is therefore
  seven flops longer than in B (1,289 against 1,282, ``make scan-chains-c``),
  and a pattern set made for B does not fit C.
* The clock tree is B's, with the new registers as added sinks on existing
  leaves, so ``cfg_clk`` drives 94 registers instead of 90.

* Hold uncertainty (60 ps) and the maximum transition (1.0 ns) are B's.

``make handoff-c`` writes C's views into ``build/handoff_c/`` from C's layout
(``build/flow_c``) and C's constraints (``constraints/regulus_ht_c_func.sdc``
and ``regulus_ht_c_shift.sdc``), under the same cell and file names as A's:
``regulus_ht.gds``, ``regulus_ht.lef``, ``regulus_ht.v``,
``regulus_ht_func.sdc``, ``regulus_ht_shift.sdc``, and
``regulus_ht_CORNER.lib`` and ``regulus_ht_CORNER.spef`` at the three
corners. Its checks are those of ``make handoff`` (Hand-off views).

Derivative D
------------

D (``regulus_ht_d``) halftones as C does. It has C's ports, register port,
clocks, modes, resets, port budgets and scan ports, with the same names,
directions, widths and edges ("Regulus-HT interface"). Its line buffers are
four RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs in place of eight 512x64, and it
has an outline of its own, 10.9% smaller than A's. D does not fit A's slot,
so the chip's floorplan must take D's outline, pin positions and supply
straps below. It is built from the RTL by the flow with its own settings
(``make gds-d``), with spare cells in its base. The figures below are those
of its release 1.7 layout, from ``record_d`` and ``try_d``, and of the views
of ``make handoff-d``.

Outline, macros and pins
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is a rectangle with the origin at the south-west corner. As in
A, the abstract closes every layer from Metal1 to TopMetal1 over the whole
outline, so the chip can route across the block only on TopMetal2.

+--------------------+----------------------------------------------+
| Item               | Value                                        |
+====================+==============================================+
| Die                | 3,553.20 x 888.30 um, 3,156,307.56 um2       |
|                    | (A: 3,764.88 x 941.22 um, 3,543,580 um2)     |
+--------------------+----------------------------------------------+
| Core               | (10.08, 11.34) to (3,542.88, 876.96) um      |
+--------------------+----------------------------------------------+
| Signal layers      | Metal1 to Metal5                             |
+--------------------+----------------------------------------------+
| Supply pins        | TopMetal1 straps                             |
+--------------------+----------------------------------------------+
| Free for routing   | TopMetal2                                    |
+--------------------+----------------------------------------------+

The four SRAMs stand in two columns, flush with the west and east core
edges. Each is 784.48 x 336.46 um with a halo of 10 um, and the pin edges
face the band between the two macros of a column.

+---------------------------------------+------------------------+-------------+-------------+
| Macro                                 | Lower-left corner (um) | Orientation | Pins facing |
+=======================================+========================+=============+=============+
| ``u_line_buffer.u_bank_p0_b0.u_sram`` | (10.08, 540.50)        | R0          | south       |
+---------------------------------------+------------------------+-------------+-------------+
| ``u_line_buffer.u_bank_p1_b0.u_sram`` | (10.08, 11.34)         | MX          | north       |
+---------------------------------------+------------------------+-------------+-------------+
| ``u_line_buffer.u_bank_p0_b1.u_sram`` | (2,758.40, 540.50)     | R0          | south       |
+---------------------------------------+------------------------+-------------+-------------+
| ``u_line_buffer.u_bank_p1_b1.u_sram`` | (2,758.40, 11.34)      | MX          | north       |
+---------------------------------------+------------------------+-------------+-------------+

All 159 signal pins lie on three edges, and the east edge has none. Each is
a 0.20 um wide shape that reaches 0.72 um into the die, as in A. The north
and south pins stand at least 0.96 um apart and the west pins 0.84 um.
Exact positions are in the abstract. The spans below are those that the
hand-off check reads.

+-------+--------+------+--------------------------+-----------------------------------------------+
| Edge  | Layer  | Pins | Span along the edge (um) | Ports                                         |
+=======+========+======+==========================+===============================================+
| North | Metal4 | 53   | x 1,934.88 to 2,028.96   | ``pix_in_valid``, ``pix_in_ready``,           |
|       |        |      |                          | ``pix_in_data[47:0]``, ``pix_in_sol``,        |
|       |        |      |                          | ``pix_in_eol``, ``pix_in_sof``                |
+-------+--------+------+--------------------------+-----------------------------------------------+
| South | Metal4 | 17   | x 1,836.00 to 1,898.40   | ``drop_out_valid``, ``drop_out_ready``,       |
|       |        |      |                          | ``drop_out_code[11:0]``, ``drop_out_sol``,    |
|       |        |      |                          | ``drop_out_eol``, ``drop_out_sof``            |
+-------+--------+------+--------------------------+-----------------------------------------------+
| West  | Metal3 | 89   | y 378.42 to 510.30       | clocks, resets, register port, test and scan  |
+-------+--------+------+--------------------------+-----------------------------------------------+

+-------------------------------------------------------+--------------------+
| West ports                                            | y (um)             |
+=======================================================+====================+
| ``scan_en``, ``scan_in[3:0]``                         | 378.42 to 381.78   |
+-------------------------------------------------------+--------------------+
| ``test_mode``, ``scan_out[3:0]``, ``pix_clk``         | 440.58 to 444.78   |
+-------------------------------------------------------+--------------------+
| ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, | 445.62 to 510.30   |
| ``reg_ack``, ``reg_rdata``, with ``pix_rst_n``,       |                    |
| ``cfg_rst_n`` and ``cfg_clk`` among them              |                    |
+-------------------------------------------------------+--------------------+

The north and south pins are held within 600 um at the middle of the
channel between the columns, over the loop, and not at A's positions. The
macros block Metal1 to Metal4 above and below the west band (y 347.80 to
540.50 um), so the west pins lie within it, and each copy needs its own
routing channel along its west edge at that height, as in A.

Supplies and the TopMetal2 feed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is A's. Metal1 rails follow the rows, Metal5 straps run east-west
over the macros, the bands and the channel, and vertical TopMetal1 straps
are the supply pins. The straps keep A's width and pitch. Their offset from
the core's west edge is 8.7 um instead of A's 18.9 um, so that no strap
straddles the end of a Metal5 strap at either column's halo (Runs, d-3).

+------+--------+------------+------------+------------------------------------+
| Net  | Straps | Width (um) | Pitch (um) | Centers (um)                       |
+======+========+============+============+====================================+
| VSS  | 47     | 5.0        | 75.6       | x = 18.78 + 75.6 k, k = 0 to 46    |
+------+--------+------------+------------+------------------------------------+
| VDD  | 47     | 5.0        | 75.6       | x = 56.58 + 75.6 k, k = 0 to 46    |
+------+--------+------------+------------+------------------------------------+

Each strap runs from y = 11.12 to 877.18 um. The chip feeds D as it feeds A,
from east-west TopMetal2 straps with one VDD and one VSS strap in every
100 um of the block's height, at least 5.0 um wide, with a TopVia2 array at
every crossing of two straps of the same net (Supplies and the TopMetal2
feed). Sign-off's analysis placed VDD at y = 50 + 100 k um and VSS at
y = 100 + 100 k um, which gives D 423 feed points on VDD and 376 on VSS,
against A's 441 and 450.

SRAMs, power and IR
~~~~~~~~~~~~~~~~~~~

The SRAMs take 4 x 263,946 um2 = 1,055,785 um2, against A's 1,200,819 um2.
As in A, ``A_DLY`` is tied high, the BIST pins are tied off, no SRAM pin
reaches a port, and in ``test_mode`` every bank is held disabled. One bank
is read and one is written at a time, and the other two have their clocks
gated. The block's GDS contains the kit's 1024x64 layout.

Power is that of the testbench workload at the typical corner, and the IR
drop is sign-off's static analysis with the feed above.

+----------------------------------+----------------------------+----------------------------+
| Figure                           | A (``try_a``)              | D (``try_d``)              |
+==================================+============================+============================+
| Power, workload, typical         | 29.8 mW                    | 26.7 mW                    |
+----------------------------------+----------------------------+----------------------------+
| of which the clock               | 7.8 mW                     | 6.5 mW                     |
+----------------------------------+----------------------------+----------------------------+
| of which the registers           | 16.0 mW                    | 14.5 mW                    |
+----------------------------------+----------------------------+----------------------------+
| of which the logic               | 4.8 mW                     | 4.4 mW                     |
+----------------------------------+----------------------------+----------------------------+
| of which the SRAMs               | 1.2 mW                     | 1.3 mW                     |
+----------------------------------+----------------------------+----------------------------+
| Energy of the workload           | 6,727 nJ                   | 6,027 nJ                   |
+----------------------------------+----------------------------+----------------------------+
| Four copies (estimate)           | about 119 mW               | about 107 mW               |
+----------------------------------+----------------------------+----------------------------+
| Feed points, VDD / VSS           | 441 / 450                  | 423 / 376                  |
+----------------------------------+----------------------------+----------------------------+
| Static drop, VDD                 | 0.108 % (1.30 mV)          | 0.028 % (0.34 mV)          |
+----------------------------------+----------------------------+----------------------------+
| Static drop, VSS                 | 0.081 % (0.97 mV)          | 0.023 % (0.28 mV)          |
+----------------------------------+----------------------------+----------------------------+

A 1024x64 access costs more than a 512x64 one, but D has half as many
SRAMs, so their share stays about the same. With 651 registers fewer, the
clock takes 1.3 mW less, the registers 1.5 mW less and the logic 0.4 mW
less, and the whole copy draws about 10% less (``make power-compare-d`` on
``try_a`` and ``try_d``). The record runs give the same power.

D's drop is about a quarter of A's with the same grid and feed, because the
drop follows the current drawn under one grid cell more than the grid. That
was measured on the earlier layouts ``rebuild-2`` and ``d-3``, where A's
worst 75.6 x 105.8 um window (one TopMetal1 pitch by one Metal5 pitch) drew
0.43 mW under four clock buffers at the mouth of the center channel, and no
window of D drew more than 0.33 mW, because D's tree spreads its buffers
over the full-height channel (Runs, d-3). The windows were not measured on
the layouts of release 1.7. There the worst VDD point is a clock leaf buffer
at (2,168, 196) um in A and at (920, 461) um in D, and the worst VSS point a
buffer of the ``pix_clk`` tree at (1,941, 208) um in A and at (1,760, 458) um
in D (``try_a``, ``try_d``).

D keeps the whole 3% per rail, as A does (Design review, DR17).

Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~

D's clocks arrive 0.47 to 0.53 ns earlier than A's at slow. The insertion
delay is sign-off's mean clock arrival at the registers, as for A (Clocks
and resets), and the port budgets count from it as they do for A.
The port slacks are the worst of each path group on the record runs'
parasitics, setup at slow and hold at fast, with D's 60 ps of hold
uncertainty (``make path-groups`` on A and ``make path-groups-d`` on D).

+----------------------------------------------+--------------------------+--------------------------+
| Figure                                       | A                        | D                        |
+==============================================+==========================+==========================+
| ``pix_clk`` insertion, slow / typ / fast     | 2.643 / 1.642 / 1.078    | 2.111 / 1.315 / 0.869    |
| (ns, ``try_a``, ``try_d``)                   |                          |                          |
+----------------------------------------------+--------------------------+--------------------------+
| ``cfg_clk`` insertion, slow / typ / fast     | 2.528 / 1.576 / 1.065    | 2.062 / 1.280 / 0.859    |
| (ns, ``try_a``, ``try_d``)                   |                          |                          |
+----------------------------------------------+--------------------------+--------------------------+
| ``pix_clk`` skew over the registers, slow    | 0.253                    | 0.204                    |
| (ns, ``make clock-report``)                  |                          |                          |
+----------------------------------------------+--------------------------+--------------------------+
| Pixel ports, setup / hold (ns)               | +1.364 / +0.066          | +1.677 / +0.119          |
+----------------------------------------------+--------------------------+--------------------------+
| Drop ports, setup / hold (ns)                | +2.167 / +0.127          | +1.816 / +0.247          |
+----------------------------------------------+--------------------------+--------------------------+
| Register port, setup / hold (ns)             | +7.075 / +0.096          | +7.054 / +0.096          |
+----------------------------------------------+--------------------------+--------------------------+

``make clock-report-d`` holds ``pix_clk`` skew within 0.3 ns at slow and at
fast (0.204 and 0.105 ns), and every SRAM clock pin leads its capture
registers by 0.353 to 0.459 ns at slow, against D's 0.3 ns.

Other differences from C
~~~~~~~~~~~~~~~~~~~~~~~~

For the chip the other differences from C are these:

* The netlist, the parasitics and the timing models are D's own, under
  the same cell and file names as A's.
* D has 4,476 registers, 651 fewer than A, so its four scan chains are
  shorter, and a pattern set made for A, B or C does not fit D.
* Hold uncertainty (60 ps) and the maximum transition (1.0 ns) are those of
  B and C.

D's four scan chains hold 1,119 flops each, with the 94 ``cfg_clk`` flops at
the end of chain 0 behind its lockup latch (the flow's scan stage). The
timing models of ``make handoff-d`` give clock to output from 2.981 to
5.152 ns at slow, 1.836 to 3.081 ns at typical and 1.205 to 1.952 ns at
fast, and their arcs agree with the block's timing within 5.6 ps at every
corner.

Spare cells
~~~~~~~~~~~

D's layout holds 33 groups of spare cells, 462 cells and 5,988 um2 in all
(0.9% of the standard-cell area), so that a later fix of D can be made in
the metal layers alone. They are a provision of the layout, like the tap
cells, and have no function. They are in the final netlist and in every
hand-off view, and their instance names begin with ``spare_``. Every input
is tied low by a tie cell of its own group and every output is left
unconnected, so a connectivity check at the chip may report open outputs on
them, which are intended. The 33 spare scan flops have their clock and reset
tied low, are no sinks of the clock tree and are on no scan chain, so the
chains keep the lengths above.

Revision D1
-----------

D1 (``regulus_ht_d1``) has D's RTL and D's layout. Every level's bridge
carries the wait after an acknowledge in its RTL, D's included, so ``make
gds-d1`` copies D's final layout, D1's sign-off configuration judges it
under D1's limits, and ``make checks-d1`` holds its DEF, netlist and GDS
equal to D's byte for byte. D1's ports, pins, outline, scan chains, timing, power and
hand-off views are D's, and a chip floorplan made for D takes D1
unchanged. The spare cells of D's base are all unused.

Revision D2
-----------

D2 (``regulus_ht_d2``) is D's next full-mask stepping. Its ports, registers
and register port behave as D1's ("Regulus-HT interface", Revision D2), and
it has D's pins, outline, macros, supply straps and floorplan. Sign-off's
frozen check held its outline, pins, pin order, ports and upper grid to
D's DEF (``try_d2``), and the pin sections of the two DEFs are identical,
so a chip floorplan made for D takes D2 unchanged, with the same TopMetal2
feed. D2 is built by D's flow with its own netlist (``make gds-d2``), and
its views come from ``make handoff-d2`` into ``build/handoff_d2/`` under
the same cell and file names as A's.

D2 holds the register file's staging and working copies and its read-data
hold behind 33 clock gates, so that they are clocked only on the edges on
which they load, in place of hold multiplexers (Regulus-HT plan and
specification, Revision D2). A host can't tell the difference at the ports.
``scan_en`` opens these gates as it opens every other gate.

The figures below are those of D2's release 1.7 layout, timing and power
from ``record_d2`` and ``record_d``, insertion and IR from ``try_d2`` and
``try_d``, skew from the clock report of ``make clock-report-d`` on each
layout, and the port slacks from ``make path-groups-d2`` and ``make
path-groups-d``.

+----------------------------------------------+--------------------------+--------------------------+
| Figure                                       | D                        | D2                       |
+==============================================+==========================+==========================+
| Setup WNS, slow, functional (ns)             | +0.711                   | +0.742                   |
+----------------------------------------------+--------------------------+--------------------------+
| Hold WNS, fast, both modes (ns)              | +0.096                   | +0.074                   |
+----------------------------------------------+--------------------------+--------------------------+
| ``pix_clk`` insertion, slow / typ / fast     | 2.111 / 1.315 / 0.869    | 2.287 / 1.431 / 0.956    |
| (ns)                                         |                          |                          |
+----------------------------------------------+--------------------------+--------------------------+
| ``cfg_clk`` insertion, slow / typ / fast     | 2.062 / 1.280 / 0.859    | 2.253 / 1.400 / 0.941    |
| (ns)                                         |                          |                          |
+----------------------------------------------+--------------------------+--------------------------+
| ``pix_clk`` skew over the registers, slow /  | 0.204 / 0.105            | 0.202 / 0.110            |
| fast (ns)                                    |                          |                          |
+----------------------------------------------+--------------------------+--------------------------+
| Pixel ports, setup / hold (ns)               | +1.677 / +0.119          | +1.692 / +0.094          |
+----------------------------------------------+--------------------------+--------------------------+
| Drop ports, setup / hold (ns)                | +1.816 / +0.247          | +2.111 / +0.146          |
+----------------------------------------------+--------------------------+--------------------------+
| Register port, setup / hold (ns)             | +7.054 / +0.096          | +7.079 / +0.109          |
+----------------------------------------------+--------------------------+--------------------------+
| Clock to output at slow, models (ns)         | 2.981 to 5.152           | 3.112 to 6.062           |
+----------------------------------------------+--------------------------+--------------------------+
| Power, workload, typical                     | 26.7 mW                  | 17.2 mW                  |
+----------------------------------------------+--------------------------+--------------------------+
| of which the clock / registers / logic /     | 6.5 / 14.5 / 4.4 / 1.3   | 4.3 / 7.3 / 4.3 / 1.3    |
| SRAMs (mW)                                   |                          |                          |
+----------------------------------------------+--------------------------+--------------------------+
| Four copies (estimate)                       | about 107 mW             | about 69 mW              |
+----------------------------------------------+--------------------------+--------------------------+
| Static drop, VDD / VSS                       | 0.028 % / 0.023 %        | 0.041 % / 0.029 %        |
+----------------------------------------------+--------------------------+--------------------------+
| Standard-cell area, hold buffers' share      | 634,231 um2, 0.02 %      | 608,013 um2, 0.12 %      |
+----------------------------------------------+--------------------------+--------------------------+
| Spare cells                                  | 33 groups, 462 cells     | 35 groups, 490 cells     |
+----------------------------------------------+--------------------------+--------------------------+
| Scan chains                                  | 1,119 flops each         | 1,119 flops each, its    |
|                                              |                          | own order                |
+----------------------------------------------+--------------------------+--------------------------+

For the chip the differences from D are these:

* The netlist, the parasitics and the timing models are D2's own, so its
  views replace D's as a set. The models agree with the block within
  5.2 ps at every corner (``make handoff-d2``).
* D2's clocks arrive 0.18 to 0.19 ns later than D's at slow, and the port
  budgets count from that arrival. The latest clock to output at slow is
  0.91 ns later than in D.
* Each copy draws 36% less than D at the workload.
* D2 has as many flops as D (4,476), and its chains have D's lengths with
  the ``cfg_clk`` flops at the end of chain 0, but they are stitched in
  another order, so a pattern set made for D does not fit D2.
* Hold uncertainty (60 ps) and the maximum transition (1.0 ns) are D's.

Hand-off views
--------------

``make handoff`` writes A's views into ``build/handoff/`` from the final
database and DEF of the flow, and runs the flow first if that is out of date.
B's come from ``make handoff-b``, the grade's from ``make handoff-130``,
C's from ``make handoff-c``, and D's, D1's and D2's from ``make handoff-d``,
``make handoff-d1`` and ``make handoff-d2``, each into its own folder with
the same file names. The views and their checks take under a minute on each
level, with 8 threads. Every view is checked at the end, and the target
fails if a check fails.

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
reader must honour that unit. On every level the files are byte for byte
those of the record run's extraction of the same DEF, apart from the date
(``record_a`` to ``record_d2``). The written constraints were read back
with them once, on the earlier layout ``rebuild-1``, and gave sign-off's worst
slacks within 2 ps (Runs, handoff).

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
  and the earliest 0.17 ns late, in both revisions.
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
must agree within 10 ps. The largest difference was 6.6 ps on A
(``make handoff``) and 6.3 ps on B (``make handoff-b``), and no more than
6.3 ps on the other levels. In A and B every figure of the models reads as
if the clock arrived 2 to 7 ps later than in the block: setup times 1.7 to
4.4 ps shorter, hold times 3.1 to 5.1 ps longer and clock to output 2.5 to
6.6 ps later. That is optimistic by up to 4.4 ps for setup at our inputs and
by up to 3.6 ps for hold behind our outputs, and the chip's margins must
cover it. The cause is the sg13g2_buf_4 on the clock pin, which drives the
pin's capacitance as one lump in the model, where the block's own timing
sees the resistance of the clock net. In a trial at slow without drivers on
the earlier layout ``rebuild-1``, the two agreed within 1 ps. Runs (handoff)
gives the comparison.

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
written from the flow's own parasitics (Runs, handoff). All four checks pass
on every level, with these figures of A and B from the models without
derates (``make handoff``, ``make handoff-b``). The sections of the other
levels give theirs.

+---------------------+---------+-------------------------+-------------------------+
| Corner              | Outputs | Earliest / latest clock | Earliest / latest clock |
|                     |         | to output, A (ns)       | to output, B (ns)       |
+=====================+=========+=========================+=========================+
| ``slow_1p08V_125C`` | 54      | 3.077 / 5.791           | 3.165 / 5.790           |
+---------------------+---------+-------------------------+-------------------------+
| ``typ_1p20V_25C``   | 54      | 1.930 / 3.489           | 1.987 / 3.489           |
+---------------------+---------+-------------------------+-------------------------+
| ``fast_1p32V_m40C`` | 54      | 1.287 / 2.219           | 1.296 / 2.219           |
+---------------------+---------+-------------------------+-------------------------+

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
  were analysed, at 100 um on every layout and at 200 um on ``rebuild-1``
  only.
* Timing of the four copies in the chip, flat or with the models. The models
  were compared with the block at one input and one output arc per corner.
* Shift mode through the models, which cover the functional mode only.
* The written constraints were read back against the block once, on
  ``rebuild-1`` (Runs, handoff), and are not read back by ``make handoff``.
* Metal density, since the block has no fill, and orientations other than R0.
* The kit's extra DRC rules, which the release run leaves out on a design
  of over 10,000 cells. They last ran on A's earlier layout ``rebuild-2``, in
  its whole run ``whole-a`` (Runs, release-2).
