D's first full pass
===================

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
