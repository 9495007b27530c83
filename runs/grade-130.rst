The 130 MHz grade
=================

The grade ``regulus_ht_130`` is A's RTL built again at a ``pix_clk`` period
of 7.692 ns into A's outline, macros, pins and grid, under the B stepping's
hold uncertainty (60 ps) and transition limit (1.0 ns). Its settings are
``flow/config_130.mk``, which includes A's, and ``make NAME-130`` runs a
target with them into ``build/flow_130``. Every run below used four threads
of the layout tool and the constraints ``constraints/regulus_ht_130_*.sdc``.
Synthesis at 7.692 ns gave 35,285 cells (33,056 logic cells, 5,126
registers, 537,770 um2), against 34,821 at A's period, with the usual
pessimistic estimate (-1.799 ns).

Placed runs judge setup at the slow corner and hold at the fast one on
wires estimated from placement with ideal clocks (``make path-groups-130
PATH_GROUPS_DB=build/flow_130/3_3_place_detail.odb
PATH_GROUPS_SPEF_slow=placement PATH_GROUPS_SPEF_fast=placement``). Routed
runs are timed on the parasitics of a sign-off run of the same layout.
Recovery is split by endpoint edge: the eight falling-edge bank enables
(``enable_pin``) have half a period, every other ``RESET_B`` a full one.

Runs
----

``g130-place-1``
  The pin stage placed the grade's pins itself. Its PINS section differed
  from A's floorplan in 159 of 159 pins (``cfg_clk`` at y = 433.86 um
  against A's 296.94 um), because the placer's choice follows the netlist.
  Fix: the pin stage copies each pin's layer and box from A's floorplan DEF
  (``PIN_LAYOUT``). Later runs' PINS sections are A's byte for byte.

``g130-place-2``
  The first placed run with A's pins, and the base of the reset's
  distribution (DR15). Utilization after global placement was 54.0% (A
  53.6%). Every group met. Recovery into the falling-edge enables was the
  worst reset figure, +0.617 ns to ``u_bank_p1_b1.enable_pin``, behind a
  chain of fourteen repair buffers from the synchronizer's bypass mux
  (arrival 2.78 ns, ideal clocks). The rising-edge registers had +1.713 ns.

``g130-route-1``
  The whole flow in 3 minutes, then ``signoff --only`` of every layout,
  timing and function check but coverage, mutants, gate-level simulation,
  DRC and LVS (``g130-1``). All passed but the bench: setup +0.349 ns, hold
  +0.044 ns at 60 ps, IR within its limit, 33.4 mW. The bench's run
  ``short_reset`` fails at 7.692 ns (see The bench at 7.692 ns below).

``g130-place-3a`` (failed)
  A buffer beside the reset synchronizer took the eight enables before
  repair. Timing repair's rebuffering rebuilt the reset tree and moved the
  enables back onto nets shared with full-cycle registers
  (``u_bank_p1_b1.enable_pin`` on a net with four ``u_regs`` flops). The
  worst enable still arrived at 2.585 ns.

``g130-place-3``
  The enables leave synthesis's buffer tree before repair. A kept buffer
  beside the tree's root drives a kept tap in each column, placed among the
  two enables there (``RESET_BRANCH_PINS``, four taps), and repair buffers
  the long nets between. Falling-edge recovery rose from +0.617 to
  +0.963 ns. Rising-edge recovery fell from +1.713 to +1.036 ns, since the
  root net carries the branch too, and stays within its full period.

``g130-route-2``
  With the branch and a 0.2 ns insertion target for the SRAM clock pins
  ahead of their capture registers (``SRAM_CLOCK_LEAD``). The first whole
  sign-off run of the grade: every layout and timing check passed, setup
  +0.280 ns (L3), hold +0.069 ns, falling-edge recovery +1.131 ns. The own
  clock report failed: ``pix_clk`` register skew 0.587 ns at slow against
  the plan's 0.3 ns, loop-path skew 0.494 ns. The branch behind
  ``g_unit[9].u_distance_unit.u_square_gate`` came 0.32 ns late. The flow's
  balancing had printed it at +0.446 ns after four rounds: the earlier
  groups had filled the root net (eight loads), and the latest gate found no
  earlier net in reach. Its gate then drove a four-level subtree of 73 flops.
  The SRAM target found no better tap in this run: three macros stayed
  0.02 to 0.10 ns behind it, five were ahead.

``g130-cts-2`` (failed)
  Late branches could also tap the trunk net ahead of the root. Nine taps
  loaded that net, the root came later and the branches swung: skew at the
  tree's estimates rose from 0.573 to 1.099 ns. Taken out.

``g130-cts-3``
  The latest groups are balanced first, so that they take the earliest nets
  while those have room (``BALANCE_LATEST_FIRST``). At the tree's estimates
  the branches ended within -0.068 to +0.196 ns, ``pix_clk`` skew fell from
  0.573 to 0.351 ns and loop-path skew from 0.534 to 0.212 ns. The rest of
  the skew is 166 free ``u_regs`` flops one buffer level deeper than the
  others (+0.165 ns), which leaf balancing can only meet with delay.

``g130-cts-4`` (failed)
  Late leaves could tap nets within 200 um. The taps loaded their nets, as
  on A: leaves ended up to +0.292 ns late, skew 0.369 ns, and the SRAM clock
  pins spread over 0.618 ns. Taken out.

``g130-route-3``
  ``g130-cts-3`` routed. Setup +0.314 ns, but ``electrical`` failed: three
  pins of the ``scan_en`` tree at 1.001 ns (limit 1.0) at slow
  (``rebuffer110/A``). Both modes hold ``scan_en`` constant, so only the
  repair after the tree, with the case analysis lifted, sees these nets, on
  placement estimates with the 10% margin.

``g130-route-4``
  The test-port repair keeps a margin of 25% (``TEST_PORT_SLEW_MARGIN``).
  ``electrical`` passed. Setup fell to +0.163 ns, on L3 from
  ``g_unit[7].u_distance_unit.distance[7]`` to
  ``u_select.winner_candidate[3]``: the launch flop drives 64 fF through
  three weak repair buffers to the select, and its clock comes 0.28 ns after
  the select's. This layout is the grade's result.

``g130-whole-1``
  The whole sign-off run of ``g130-route-4`` with ``--record`` (35 minutes,
  2,093 s of them DRC with the kit's extra rules): ``SIGNOFF OPEN``, 26
  checks passed, bench, coverage, mutants and gate-level simulation open on
  the bench's ``short_reset`` run alone (below), and no other miss. Setup
  +0.164 ns, hold +0.047 ns, worst slew 0.995 ns at slow (on the
  ``test_mode`` tree, which only the repair after the tree sees), IR 0.186% on VDD and 0.088% on VSS, 33.68 mW at the workload (A
  29.81 mW, +13%), clock slew 110 ps at typical, port skew 0.113 ns, DRC,
  LVS and antennas clean, and the frozen check held outline, pins, pin order
  and TopMetal1 to A's DEF. The ``rtl`` check rests 149 of 17,708 points on
  random cycles. ``make equiv-130`` proved the final netlist equal to the
  RTL from reset with ``scan_en`` low in 3 minutes, and ``make
  checks-grade`` passed every own check (Runs, checks-130). ``make
  handoff-130`` wrote and checked the views (``handoff-130-2``): models and
  block agree within 6 ps at every corner.

Path groups
-----------

Setup at slow and hold at fast, in ns. ``place-2`` is estimated with ideal
clocks. The routed runs take the parasitics of sign-off runs ``g130-1``
(route-1), the grade's first whole run (route-2), ``g130-3`` (route-3) and
``g130-4`` (route-4).

+------------------------------------------+----------+---------+---------+---------+---------+
| Group                                    | place-2  | route-1 | route-2 | route-3 | route-4 |
+==========================================+==========+=========+=========+=========+=========+
| Loop stage L1                            | +0.887   | +0.593  | +0.593  | +0.651  | +0.660  |
+------------------------------------------+----------+---------+---------+---------+---------+
| Loop stage L2                            | +0.301   | +0.347  | +0.509  | +0.399  | +0.471  |
+------------------------------------------+----------+---------+---------+---------+---------+
| Loop stage L3                            | +0.587   | +0.380  | +0.280  | +0.312  | +0.163  |
+------------------------------------------+----------+---------+---------+---------+---------+
| SRAM read capture                        | +0.189   | +0.419  | +0.335  | +0.368  | +0.365  |
+------------------------------------------+----------+---------+---------+---------+---------+
| Into the falling-edge registers (half)   | +0.791   | +0.445  | +0.554  | +0.325  | +0.585  |
+------------------------------------------+----------+---------+---------+---------+---------+
| Falling-edge registers to the SRAM       | +2.040   | +1.586  | +1.807  | +1.787  | +1.767  |
+------------------------------------------+----------+---------+---------+---------+---------+
| Pixel ports                              | +1.195   | +0.596  | +0.879  | +0.733  | +0.766  |
+------------------------------------------+----------+---------+---------+---------+---------+
| Drop ports                               | +1.640   | +1.440  | +1.309  | +1.306  | +1.294  |
+------------------------------------------+----------+---------+---------+---------+---------+
| Register port                            | +6.981   | +7.263  | +6.804  | +7.263  | +7.252  |
+------------------------------------------+----------+---------+---------+---------+---------+
| Crossings                                | +6.313   | +6.001  | +6.134  | +5.857  | +5.851  |
+------------------------------------------+----------+---------+---------+---------+---------+
| Recovery, falling-edge enables (half)    | +0.617   | +0.621  | +1.131  | +0.795  | +0.823  |
+------------------------------------------+----------+---------+---------+---------+---------+
| Recovery, rising-edge registers          | +1.713   | +1.273  | +1.270  | +1.125  | +1.064  |
+------------------------------------------+----------+---------+---------+---------+---------+
| Scan data pins                           | +0.742   | +0.674  | +0.805  | +0.822  | +0.782  |
+------------------------------------------+----------+---------+---------+---------+---------+
| Worst hold, fast                         | +0.097   | +0.044  | +0.069  | +0.046  | +0.047  |
+------------------------------------------+----------+---------+---------+---------+---------+

Recovery and removal of ``g130-route-4`` by endpoint edge, both corners
(``func``; in ``shift`` the resets are held and recovery has 12 ns and
more):

+-------------------------------+-----------------+-----------------+-----------------+-----------------+
| Endpoints                     | Recovery, slow  | Recovery, fast  | Removal, slow   | Removal, fast   |
+===============================+=================+=================+=================+=================+
| Falling-edge bank enables     | +0.823          | +2.358          | +4.742          | +4.176          |
+-------------------------------+-----------------+-----------------+-----------------+-----------------+
| Every other ``RESET_B``       | +1.064          | +4.847          | +0.828          | +0.284          |
+-------------------------------+-----------------+-----------------+-----------------+-----------------+

The typical corner is covered by sign-off's ``slack`` check, which passed
there.

Clock trees
-----------

``make clock-report-130`` on sign-off's parasitics, arrivals in ns:

+----------------------------------+-------------+-------------+-------------+
| Figure (slow)                    | route-2     | route-4     | A (release) |
+==================================+=============+=============+=============+
| ``pix_clk`` registers, mean      | 2.625       | 2.647       | 2.717       |
+----------------------------------+-------------+-------------+-------------+
| ``pix_clk`` register skew        | 0.587       | 0.340       | 0.279       |
+----------------------------------+-------------+-------------+-------------+
| Loop-path skew                   | 0.494       | 0.203       |             |
+----------------------------------+-------------+-------------+-------------+
| SRAM clock pins, mean            | 2.355       | 2.373       | 2.585       |
+----------------------------------+-------------+-------------+-------------+
| ``cfg_clk`` registers, mean      | 2.676       | 2.658       |             |
+----------------------------------+-------------+-------------+-------------+

At the fast corner route-4 has 0.202 ns of register skew and 0.069 ns on
the loop's paths. The report's own bound is the plan's 0.3 ns, so
``clock-report`` fails on route-4 at the slow corner (0.340 ns). That miss
is listed in the README. Timing is met with it.

The bench at 7.692 ns
---------------------

The bench's run ``short_reset`` starts each pixel reset 0.25 ns off a
``cfg_clk`` edge. At 7.692 ns one of these times, 258,548.35 ns, is also a
rising ``pix_clk`` edge, and the bench's guard against a reset that changes
in the same time step as a clock edge fails the run. It printed only that
error, and every access outcome matched the interface (per sweep 18 before
the reset, 5 on its first two edges, 21 after). At 8.695 ns the clock's half
period rounds to whole picoseconds that no such time can meet. The bench is
locked for this job, so the item stands in ``tb/pending``, with the checks
that rerun the bench: coverage and mutants stop on it (their baseline run
fails), and gate-level simulation fails the same run on both netlists from
every start. The other ten runs pass at 7.692 ns, and the grade's RTL is
A's, whose coverage and mutants pass.

What was not run
----------------

- Typical-corner path groups (sign-off's ``slack`` covers that corner).
- The flow's stages were not rerun at other thread counts.
