D's first two passes
====================

Run ``d-1`` built derivative D from synthesis to GDS with the general
floorplan scripts (commit c2ffe29, D's settings in ``flow/config_d.mk``,
outline still sized by the floorplan stage). ``d-0`` before it was the same
flow with A's loop cluster and stopped after detailed placement, where the
placement was read.

Synthesis and outline
---------------------

+--------------------------------------------+-----------------+-----------------+
| Figure                                     | A               | D               |
+============================================+=================+=================+
| Cells (logic cells)                        | 34,821 (32,392) | 33,990 (32,105) |
+--------------------------------------------+-----------------+-----------------+
| Registers                                  | 5,126           | 4,475           |
+--------------------------------------------+-----------------+-----------------+
| Standard cells with scan flops (um2)       | 609,903         | 563,950         |
+--------------------------------------------+-----------------+-----------------+
| SRAMs (um2)                                | 1,200,819       | 1,055,785       |
+--------------------------------------------+-----------------+-----------------+
| Die (um)                                   | 3,764.88 x      | 3,553.20 x      |
|                                            | 941.22          | 888.30          |
+--------------------------------------------+-----------------+-----------------+
| Utilization after global placement         | 53.6 %          | 54.1 %          |
+--------------------------------------------+-----------------+-----------------+

The floorplan stage sized the core at 53 % and 4:1 from the scan netlist
and rounded it up to whole rows and sites, as it did for A: core
3,532.80 x 865.62 um in 229 rows, die 3,156,307.56 um2, 10.9 % less than A's.
Global placement adds port and reset buffers, which read 54.1 % on the
plan's basis (A: 53.6 %). The outline was then fixed at these figures, and
the flow run again on them gave the same DEF (sha256 ``ed9902325c503f7b...``).

Placement and DR28
------------------

In ``d-0`` the loop's region spanned the channel's height at D's share of
0.40 and was 837.6 um wide. The placer put the line-buffer controller's
address registers and bank requests at x = 2,510 um, beside the input
stage at the channel's east end, which is the placement that DR28 warns
of: bank 0's pins lie 2.1 mm west of it. The estimates still gave the
half-cycle group +0.974 ns, because the pin-edge registers had not yet been
moved back to their pins. ``d-1`` puts the controller's address registers,
bank requests and glue logic and the weighting stage into the loop's
region, which grew to 973.5 um. They now stand at x = 1,472 to 2,261 um, in
the region around the channel's middle.

+-------------------------------------------------------+-----------+-----------+
| Group, setup at slow (ns)                             | ``d-0``   | ``d-1``   |
|                                                       | placed    | placed    |
+=======================================================+===========+===========+
| SRAM read capture (ideal clocks, no lead)             | +0.444    | +0.442    |
+-------------------------------------------------------+-----------+-----------+
| Bank inputs into the falling-edge registers           | +1.447    | +0.974    |
+-------------------------------------------------------+-----------+-----------+
| Loop stage L1                                         | +1.165    | +0.536    |
+-------------------------------------------------------+-----------+-----------+

Both groups stay above the 0.1 ns at which the plan takes a fallback, so
neither the per-column register set nor the two-cycle read was needed.

Routed result
-------------

The tree gave the four SRAM clock pins leads of 0.369 to 0.458 ns over
their capture registers at slow (target 0.3 ns plus 0.05 ns of margin).
Global routing found no overflow, and detailed routing and antenna repair
ended with no violation. Path groups on the routed layout with the
parasitics of the whole sign-off run ``whole-d-1`` (``make path-groups-d``):

+-----------------------------------------------------------+-------------+-------------+
| Group                                                     | Setup, slow | Hold, fast  |
+===========================================================+=============+=============+
| Loop stage L1                                             | +1.035      | +0.208      |
+-----------------------------------------------------------+-------------+-------------+
| Loop stage L2                                             | +0.807      | +0.168      |
+-----------------------------------------------------------+-------------+-------------+
| Loop stage L3                                             | +0.996      | +0.189      |
+-----------------------------------------------------------+-------------+-------------+
| SRAM read capture                                         | +0.735      | +2.324      |
+-----------------------------------------------------------+-------------+-------------+
| Bank inputs into the falling-edge registers (half cycle)  | +0.876      | +4.549      |
+-----------------------------------------------------------+-------------+-------------+
| Falling-edge registers to the SRAM (half cycle)           | +1.553      | +4.152      |
+-----------------------------------------------------------+-------------+-------------+
| Pixel ports                                               | +1.420      | +0.094      |
+-----------------------------------------------------------+-------------+-------------+
| Drop ports                                                | +1.462      | +0.134      |
+-----------------------------------------------------------+-------------+-------------+
| Recovery into the falling-edge bank enables (half cycle)  | +1.049      | +4.692      |
+-----------------------------------------------------------+-------------+-------------+
| All paths                                                 | +0.735      | +0.085      |
+-----------------------------------------------------------+-------------+-------------+

Read capture came out at +0.735 ns against the plan's +0.55 ns projection
with a 0.3 ns lead, and the half-cycle inputs at +0.876 ns against A's
+0.489 ns. ``whole-d-1`` passed every check but ``record``, which asks for
a run with ``--record`` (``whole-d-2``). The run's time was 37 minutes, of
which DRC took most.

Not checked here: the flow's density of fill (sign-off notes that density
was not checked), and the grid's six places where a TopMetal1 strap overlaps
the end of a Metal5 strap by 0.08 um beside the east column and gets no via
(PDN-0110); sign-off's grid and IR checks pass with them.

Second pass, d-2
----------------

In ``d-1`` the controller's registers stood in the loop's region but at its
east edge (x = 2,234 um), still 1.8 mm from bank 0's far pins, so the plan's
placement at the channel's middle (DR28) was not met. ``d-2`` (commit
373edfa) gives the half-cycle sources a region of their own at the core's
middle across the band, 167 um wide at a density of 0.6: the controller's
address registers, bank requests and glue logic and the weighting stage's
write-data registers (``u_weighting.completed``). The rest of the weighting
stage stays in the loop's region. The address registers now stand at
x = 1,702 to 1,769 um and the write data at x = 1,728 to 1,808 um, against a
core middle of 1,776 um. Three trials on scratch folders came first: the
whole controller and weighting stage in a region at the loop's density
(681 um wide) split the distance units and left L2 at -0.672 ns placed; at
a density of 0.8 L2 kept +0.017 ns; with the write data left in the loop's
region the write-data registers stayed at its east edge.

Sign-off's parasitics of the routed layouts (``whole-d-2`` for ``d-1``,
``whole-d-3`` for ``d-2``), setup at slow:

+-----------------------------------------------------------+-----------+-----------+
| Group                                                     | ``d-1``   | ``d-2``   |
+===========================================================+===========+===========+
| Loop stage L1                                             | +1.035    | +0.968    |
+-----------------------------------------------------------+-----------+-----------+
| Loop stage L2                                             | +0.807    | +0.417    |
+-----------------------------------------------------------+-----------+-----------+
| Loop stage L3                                             | +0.996    | +0.674    |
+-----------------------------------------------------------+-----------+-----------+
| SRAM read capture                                         | +0.735    | +0.714    |
+-----------------------------------------------------------+-----------+-----------+
| Bank inputs into the falling-edge registers (half cycle)  | +0.876    | +0.808    |
+-----------------------------------------------------------+-----------+-----------+
| Falling-edge registers to the SRAM (half cycle)           | +1.553    | +1.849    |
+-----------------------------------------------------------+-----------+-----------+
| All paths (hold at fast)                                  | +0.735    | +0.417    |
|                                                           | (+0.085)  | (+0.073)  |
+-----------------------------------------------------------+-----------+-----------+

The half-cycle group hardly moved. Its worst path now runs to bank 1's far
data pin (``u_bank_p1_b1.data_pin[22]``) instead of bank 0's, because the
pin-edge registers spread along the whole 784 um pin edge of each macro, so
the far pins of both columns lie about 1.75 mm from the middle whichever
side the controller takes. The middle balances the two columns, as the plan
asks, at the cost of 0.39 ns on L2, whose units now wrap round the
controller's region. We keep ``d-2``, which follows the plan, and every
group keeps over 0.4 ns at slow. The tree gave the SRAM clock pins leads of
0.358 to 0.422 ns over their capture registers at slow.

The plan's rule was later amended to choose the controller's place by the
measured margin of the half-cycle group and the loop stages together. D is
released from ``d-3``, which keeps ``d-1``'s placement (Runs, d-3).
