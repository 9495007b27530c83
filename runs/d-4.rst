D's base with spare cells, d-4
==============================

Run ``d-4`` is derivative D built again from its frozen RTL (c2ffe29) to GDS
with spare cells in its base, by the flow of commit 6431a97. It is ``d-3``'s
flow and settings with one addition: ``SPARE_CELLS`` in ``flow/config_d.mk``
switches on 35 groups of spare cells at the end of the scan stitching stage.
A, B, C and the grade leave the setting empty. With it cleared, D's flow
still gives ``d-3``'s final DEF byte for byte (sha256 ``bb9ec7eb...``), so
every difference below comes from the spares. ``make gds-d`` took 2
minutes, and two builds gave the same DEF (sha256 ``ce6156bc...``). Its
whole sign-off run, ``whole-d-5``, ended in ``SIGNOFF PASS`` with D's
die-area goal, and was recorded.

Spare groups
------------

Each group has the cells below, every input on a tie-low cell of its own and
every output open. The instance names start with ``spare_`` and carry the
group's name (``spare_bridge_2_7``, tie ``spare_bridge_2_tie``, tie net
``spare_bridge_2_low``), so that an ECO finds them by query.

+--------------------------+-------+-------------+---------------------------------------+
| Cell                     | Count | Area (um2)  | Taken for                             |
+==========================+=======+=============+=======================================+
| ``sg13g2_inv_1``         | 2     | 10.9        | inversions, and the missing kinds     |
+--------------------------+-------+-------------+---------------------------------------+
| ``sg13g2_nand2_1``       | 1     | 7.3         | two-input AND terms                   |
+--------------------------+-------+-------------+---------------------------------------+
| ``sg13g2_nand3_1``       | 1     | 9.1         | three-input AND terms                 |
+--------------------------+-------+-------------+---------------------------------------+
| ``sg13g2_nor2_1``        | 2     | 14.5        | OR terms, clears                      |
+--------------------------+-------+-------------+---------------------------------------+
| ``sg13g2_nor3_1``        | 1     | 9.1         | three-input OR terms                  |
+--------------------------+-------+-------------+---------------------------------------+
| ``sg13g2_a21oi_1``       | 1     | 9.1         | AND-OR (set and hold terms)           |
+--------------------------+-------+-------------+---------------------------------------+
| ``sg13g2_o21ai_1``       | 1     | 9.1         | OR-AND                                |
+--------------------------+-------+-------------+---------------------------------------+
| ``sg13g2_mux2_1``        | 1     | 18.1        | load enables, XNOR with an inverter   |
+--------------------------+-------+-------------+---------------------------------------+
| ``sg13g2_buf_1``         | 1     | 7.3         | a repeater on a long fix wire         |
+--------------------------+-------+-------------+---------------------------------------+
| ``sg13g2_dlygate4sd3_1`` | 1     | 16.3        | hold, where no buffer can be added    |
+--------------------------+-------+-------------+---------------------------------------+
| ``sg13g2_sdfrbpq_1``     | 1     | 63.5        | a register, the design's scan flop    |
|                          |       |             | with asynchronous reset               |
+--------------------------+-------+-------------+---------------------------------------+
| ``sg13g2_tielo``         | 1     | 7.3         | the group's inputs                    |
+--------------------------+-------+-------------+---------------------------------------+
| Group                    | 14    | 181.4       |                                       |
+--------------------------+-------+-------------+---------------------------------------+

The mix was checked against the two fixes of control logic that the
project has made. DR30's fix (``d1/rtl.patch``) takes a NOR3, a NOR2, an
OR-AND, two inverters and a scan flop with reset, which one group holds
whole (run ``d1-1``). Its first form also took a NAND3 and a second NOR2. DR18's fix (``eco/c/1_patch.tcl``) took seven scan flops with reset,
three multiplexers and an AND-OR, NOR2, inverter, NAND2, NAND2B, XNOR2 and
AND2. The group lacks the last four kinds and the AND-OR with a true output,
but each of them is one of the group's gates with one of its inverters
(A21O, NAND2B, AND2, and XNOR2 as a multiplexer between a signal and its
complement), so the mix was left as it is rather than grow every group by a
quarter for kinds that DR18 used once. The register port's end has seven
groups, as many flops as DR18's fix took there, and their seven
multiplexers and 14 inverters cover what that fix would need.

All 35 groups hold 490 cells of 6,350 um2, 1.0 % of the final standard-cell
area (637,375 um2). They are counted apart from the synthesized netlist,
whose 33,986 cells they do not change.

The gates and the tie cell are ``dont_touch``, and so is each group's tie
net. The flops are not, since a ``dont_touch`` flop stops the tree builder.
Every input of a flop is tied low, its clock and reset included, so it is
held in reset and is no sink of the tree. The stitcher, the scan checks
(``flow/check_floorplan.py``, ``scripts/scan_chains_c.py``,
``scripts/scan_bench.py``) and the clock report leave the prefix out
(``SPARE_PREFIX``). Without that setting both scan checks fail on ``d-4``
as DR34 foretold::

    FAIL 4475 of 4510 scan flops are on the chains, spare_bridge_1_0 is not
    build/flow_d/6_final.v has 4510 scan flops, the chains in build/checks_d/scan/chains.log hold 4475

Placement
---------

The groups go in after the chains are stitched, from the registers' places
after global placement. The clusters of ``SPARE_CLUSTERS`` each get a few
groups among their registers. The first goes beside the register nearest
the middle of the cluster, each next one beside the register farthest from
the groups so far, and each group then moves to the middle of the registers
it is nearest to. A grid at a pitch of 260 um covers the channel and the
band beside each macro column, and a grid point is dropped where a
cluster's group already stands in its cell. Groups are kept inside the
channel and bands, off every macro and halo, and detailed placement
legalizes them. It moved 322 of the 490 cells, by at most 12.8 um.

+--------------------------------------------------------------+--------+-----------+
| Cluster                                                      | Groups | Registers |
+==============================================================+========+===========+
| Register bridge (``u_reg_bridge``)                           | 4      | 91        |
+--------------------------------------------------------------+--------+-----------+
| Register file's port and apply (``u_regs`` access, ack,      | 3      | 83        |
| command, kept tag, read data, request synchronizer, apply,   |        |           |
| staging lock)                                                |        |           |
+--------------------------------------------------------------+--------+-----------+
| Line-buffer controller (``u_line_buffer`` but the banks)     | 4      | 386       |
+--------------------------------------------------------------+--------+-----------+
| Select (``u_select``)                                        | 3      | 82        |
+--------------------------------------------------------------+--------+-----------+
| Input stage's frame and apply control (position counts,      | 3      | 34        |
| page and drop state, skid count, base flags)                 |        |           |
+--------------------------------------------------------------+--------+-----------+
| Grid, channel (13) and bands (2 west, 3 east)                | 18     |           |
+--------------------------------------------------------------+--------+-----------+

A first trial placed the cluster groups beside the middle register of equal
runs along each cluster's longer side. It bunched two of the input stage's
groups at its position counts and left that cluster's other registers up to
558 um from its groups, so the farthest-register rule replaced it.

Later stages
------------

Every spare of ``3_2_scan_chains.def`` is in the final DEF with its master,
every one of the 1,085 input and tie pins is on its group's tie net, and no
output has a net. The repairs after placement, after the tree and after
global routing each warn that the 35 spare ties drive too many pins and
leave them, since they are ``dont_touch``. The tie repair after the tree,
which gives each load of a buffered tie net a tie of its own, now skips the
spare ties. Their inverters and buffer would otherwise be taken for a
buffer tree and removed, and one tie per group is what the metal fix
expects, as it lifts a spare's inputs off it. The count of tie cells that
drive buffers or inverters leaves them out for the same reason. A tie that
drives 30 pins is no electrical concern: its net is constant, and D's
other tie nets drive up to 81 pins.

Results
-------

The flow's final report on its own extraction, and sign-off's figures from
the whole runs ``whole-d-5`` on ``d-4`` and ``whole-d-4`` on ``d-3``:

+-------------------------------------------------+---------------+---------------+
| Figure                                          | ``d-3``       | ``d-4``       |
+=================================================+===============+===============+
| Flow, setup WNS at slow (func)                  | +0.701        | +0.677        |
+-------------------------------------------------+---------------+---------------+
| Flow, hold WNS at fast                          | +0.086        | +0.082        |
+-------------------------------------------------+---------------+---------------+
| Flow, nets with edges over 1.0 ns at slow       | 0             | 0             |
+-------------------------------------------------+---------------+---------------+
| Flow, router rule violations, antenna, wiring   | 0, 0, 0       | 0, 0, 0       |
+-------------------------------------------------+---------------+---------------+
| Global route, congested cells                   | 1             | 1 (the same)  |
+-------------------------------------------------+---------------+---------------+
| Standard-cell area, final (um2)                 | 635,111       | 637,375       |
+-------------------------------------------------+---------------+---------------+
| Hold buffers (um2)                              | 94            | 298           |
+-------------------------------------------------+---------------+---------------+
| Utilization on the plan's basis                 | 54.1 %        | 54.1 %        |
+-------------------------------------------------+---------------+---------------+
| Utilization, final                              | 55.3 %        | 55.4 %        |
+-------------------------------------------------+---------------+---------------+
| Sign-off, setup slack (ns)                      | +0.748        | +0.682        |
+-------------------------------------------------+---------------+---------------+
| Sign-off, hold slack (ns)                       | +0.087        | +0.082        |
+-------------------------------------------------+---------------+---------------+
| Sign-off, wire length (um)                      | 3,158,800     | 3,162,500     |
+-------------------------------------------------+---------------+---------------+
| Sign-off, power at the workload (mW)            | 26.71         | 26.45         |
+-------------------------------------------------+---------------+---------------+

The plan's basis is read after global placement, before the spares go in,
so it stays at 54.1 %. The spares add 0.21 points to it (54.3 %). The logic
around them came out 4,086 um2 smaller than in ``d-3``, so the final figure
rose by 0.1 point only.

Setup at slow and hold at fast by group, on sign-off's parasitics of each
layout, from ``make path-groups-d``:

+-----------------------------------------------------------+-----------+-----------+
| Group                                                     | ``d-3``   | ``d-4``   |
+===========================================================+===========+===========+
| Loop stage L1                                             | +1.038    | +0.934    |
+-----------------------------------------------------------+-----------+-----------+
| Loop stage L2                                             | +0.826    | +0.809    |
+-----------------------------------------------------------+-----------+-----------+
| Loop stage L3                                             | +0.874    | +0.821    |
+-----------------------------------------------------------+-----------+-----------+
| SRAM read capture                                         | +0.806    | +0.720    |
+-----------------------------------------------------------+-----------+-----------+
| Bank inputs into the falling-edge registers (half cycle)  | +0.991    | +0.681    |
+-----------------------------------------------------------+-----------+-----------+
| Falling-edge registers to the SRAM (half cycle)           | +1.502    | +1.299    |
+-----------------------------------------------------------+-----------+-----------+
| Recovery into the falling-edge bank enables (half cycle)  | +1.244    | +1.096    |
+-----------------------------------------------------------+-----------+-----------+
| All paths, setup                                          | +0.746    | +0.681    |
+-----------------------------------------------------------+-----------+-----------+
| All paths, hold at fast                                   | +0.086    | +0.082    |
+-----------------------------------------------------------+-----------+-----------+

Every group keeps more than 0.6 ns. The half-cycle group lost most, 0.31 ns,
and its worst path is now ``u_weighting.completed[40]`` to
``u_bank_p0_b0.data_pin[40]`` (+0.681 ns), which was at +1.237 ns in
``d-3``. It is the same chain of five repair cells over 1.6 mm in both
layouts. In ``d-4`` two of its inverters stayed at ``inv_1`` where ``d-3``
had ``inv_2``, because repair stops once a path meets its 0.2 ns margin, and
the weighting stage's gated clock branch arrives 0.24 ns later. The
nearest spare is 73 um from the chain's cells. The first trial's placement read +0.787 ns setup and
+0.094 ns hold on the same checks, so differences of this size follow any
change of placement here, as they did between ``d-1`` and ``d-3``.
``pix_clk`` skew is 0.193 ns at slow and 0.111 ns at fast, and each SRAM
clock pin leads its capture registers by 0.376 to 0.399 ns at slow (``make
clock-report-d``).

Distance to the spares
----------------------

``make spare-distance-d`` measures, in the final DEF, the distance between
cell centers (x plus y) from each register of the bridge, the register file
and the line-buffer controller to the nearest spare of each kind. It fails
where a kind is missing, a spare stands on a macro or its halo, a group has
no register or the DEF's components can't be read, and ``make
spare-distance-d-bad`` sees it fail on the final DEF without its spares and
on one cut off inside its components::

    FAIL no spare sg13g2_a21oi_1 with the prefix spare_
    FAIL the DEF can't be read: build/checks_d/spares/cut.def has no whole COMPONENTS section

Median and largest distance in um:

+--------------------------+---------------+---------------+---------------+
| Spare kind               | Bridge (91)   | Register file | Controller    |
|                          |               | (1,522)       | (386)         |
+==========================+===============+===============+===============+
| ``sg13g2_inv_1``         | 32.9 / 71.0   | 129.8 / 282.1 | 80.0 / 232.4  |
+--------------------------+---------------+---------------+---------------+
| ``sg13g2_nand2_1``       | 35.7 / 74.3   | 131.2 / 282.7 | 81.1 / 236.5  |
+--------------------------+---------------+---------------+---------------+
| ``sg13g2_nand3_1``       | 35.0 / 73.0   | 131.2 / 290.0 | 80.8 / 238.4  |
+--------------------------+---------------+---------------+---------------+
| ``sg13g2_nor2_1``        | 33.5 / 73.7   | 128.9 / 279.8 | 79.6 / 226.9  |
+--------------------------+---------------+---------------+---------------+
| ``sg13g2_nor3_1``        | 35.5 / 75.4   | 131.1 / 288.4 | 81.1 / 227.2  |
+--------------------------+---------------+---------------+---------------+
| ``sg13g2_a21oi_1``       | 35.6 / 69.8   | 130.6 / 286.0 | 81.2 / 229.6  |
+--------------------------+---------------+---------------+---------------+
| ``sg13g2_o21ai_1``       | 35.6 / 72.2   | 130.4 / 283.6 | 82.9 / 232.4  |
+--------------------------+---------------+---------------+---------------+
| ``sg13g2_mux2_1``        | 34.3 / 68.6   | 131.7 / 283.2 | 82.2 / 231.7  |
+--------------------------+---------------+---------------+---------------+
| ``sg13g2_buf_1``         | 33.4 / 74.6   | 130.6 / 280.0 | 81.3 / 230.8  |
+--------------------------+---------------+---------------+---------------+
| ``sg13g2_dlygate4sd3_1`` | 33.6 / 69.7   | 131.2 / 282.8 | 79.4 / 236.7  |
+--------------------------+---------------+---------------+---------------+
| ``sg13g2_sdfrbpq_1``     | 35.8 / 72.9   | 131.0 / 282.7 | 80.7 / 236.1  |
+--------------------------+---------------+---------------+---------------+

The register file's 83 port and apply registers have every kind within
108 um. Its 1,439 stores (entries, staged copies, limits, line length) are
spread over the channel, where only the grid serves them, and lie up to
290 um from a spare. The controller's farthest registers are its bank
pipeline flags (``stage2_bank``, ``stage3_bank``) at its east edge. Every register's distances are in ``build/checks_d/spares/distance.tsv``.

Checks
------

- ``whole-d-5`` (``runs/whole-d-5.txt``): D's whole sign-off on ``d-4``
  ended in ``SIGNOFF PASS``, 29 checks passed, with ``goals`` passing on
  ``die_area_um2`` against its locked bounds, and was recorded with
  ``--record``. DRC took 30 of its 32 minutes. Its mutants check read the
  same survivors as ``whole-d-4`` (24 of all, 92, 104 and 109 of control).
- ``make checks-d`` passes: the chains trace and shift (4 chains of 1,119,
  1,119, 1,119 and 1,118 flops, 4,508 shift cycles each), the four-state
  runs, hold share 0.14 %, limits (no hold endpoint or edge over 1.0 ns),
  utilization, the clock report, the 799 power sources, which need no new
  generation, and the spare distances. It was run on the parasitics of a
  partial sign-off run of the same layout, which equal the whole run's.
- ``make proof-d`` passes: D's final netlist equals its RTL from reset with
  ``scan_en`` low, four boxes compared at their pins, in 165 s.
- ``make path-groups-d`` on ``whole-d-5``'s parasitics gives the table
  above, within 1.2 ps of sign-off's setup and 0.4 ps of its hold.
- ``make handoff-d`` wrote D's views from ``d-4`` and its checks passed
  (``Hand-off views: all checks pass``), in 3 minutes.
- ``make check-floorplan-d`` passes with the spares left out of the scan
  check, and fails without that (35 scan enables not on ``scan_en``, 4,475
  of 4,510 scan flops on the chains).
- Sign-off's equiv and rtl pass with the 35 spare flops in the netlist,
  structure with the open outputs, and constrained and clocks with the
  flops' clocks tied low, each with no new entry in D's configuration.
- ``runs/routed_d.png`` is drawn from ``d-4`` as before, with the spare
  groups in red.

A, B, C and the grade were rebuilt with the spare scripts, B and C by their
whole ECO with their start sums removed, and came out byte for byte (DEF
sha256 ``e54eca16...``, ``0f943ec6...``, ``07e316c1...`` and
``a45cb302...``).

Not run
-------

The checks above are those of the runs named. The spares' own function
(each gate's output) is not tested, since every output is open until an ECO
uses it. The grid groups at the far ends of the bands and at x of about
942 um stand where no logic is near, and serve little.
