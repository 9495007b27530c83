release-2: make signoff of both revisions under the release bars
=================================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
88498e2 beside the locked limits, with an empty build folder. It synthesized
the RTL, built A with the flow (``rebuild-2``, DEF sha256 e54eca16...), built B
by the ECO on A's database (``eco-b-3``, DEF sha256 0f943ec6...), ran the whole
sign-off of A and then of B with ``--release``, and the project's own checks
on both, with B's proof against A. The DEFs equal those of the project's own
build byte for byte. It took 28 minutes from the clone: about 4 for the two
builds and 23 for sign-off and the checks, on 8 threads for sign-off and 4
for the layout stages.

+----------------------------------+----------------------+----------------------+
| Figure                           | A                    | B                    |
+==================================+======================+======================+
| Verdict                          | SIGNOFF PASS         | SIGNOFF PASS         |
+----------------------------------+----------------------+----------------------+
| Setup WNS, slow (ns)             | +0.490               | +0.520               |
+----------------------------------+----------------------+----------------------+
| Hold WNS, fast (ns)              | +0.063 at 40 ps      | +0.042 at 60 ps      |
+----------------------------------+----------------------+----------------------+
| Worst transition, slow (ns)      | 1.366 (limit 1.5)    | 0.962 (limit 1.0)    |
+----------------------------------+----------------------+----------------------+
| Static IR drop, VDD / VSS        | 0.127% / 0.098%      | 0.128% / 0.099%      |
+----------------------------------+----------------------+----------------------+
| Power, workload, typical (mW)    | 29.81                | 29.83                |
+----------------------------------+----------------------+----------------------+
| Cell area (um2)                  | 679,968              | 681,525              |
+----------------------------------+----------------------+----------------------+
| Clock skew, clock slew at typ    | 0.279 ns, 121.4 ps   | 0.282 ns, 121.4 ps   |
+----------------------------------+----------------------+----------------------+
| DRC, LVS, antennas               | clean                | clean                |
+----------------------------------+----------------------+----------------------+
| Cells added, resized, moved      |                      | 195, 35, 5           |
+----------------------------------+----------------------+----------------------+
| Hold-buffer share (own check)    | 0.05%                | 0.20%                |
+----------------------------------+----------------------+----------------------+
| Scan chains, bits wrong (own     | 0 in 4 chains        | 0 in 4 chains        |
| check)                           |                      |                      |
+----------------------------------+----------------------+----------------------+

Revision A printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  coverage     3 of 3 items passed, 11 s
   PASS  bench        14 of 14 items passed, 11 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  placement    3 of 3 items passed, 31 s
   PASS  antenna      1 of 1 items passed, 55 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  parasitics   3 of 3 items passed, 75 s
   PASS  electrical   19 of 19 items passed, 79 s
   PASS  corners      12 of 12 items passed, 79 s
   PASS  slack        39 of 39 items passed, 81 s
   PASS  crossings    8 of 8 items passed, 83 s
   PASS  macros       7 of 7 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  clocks       16 of 16 items passed, 137 s
   PASS  constrained  19 of 19 items passed, 138 s
   PASS  exceptions   3 of 3 items passed, 139 s
   PASS  sdc          23 of 23 items passed, 139 s
   PASS  gatesim      20 of 20 items passed, 292 s
   PASS  routing      6 of 6 items passed, 300 s
   PASS  power        4 of 4 items passed, 319 s
   PASS  rtl          7 of 7 items passed, 418 s
   PASS  ir           2 of 2 items passed, 474 s
   PASS  mutants      2 of 2 items passed, 509 s
   PASS  drc          3 of 3 items passed, 532 s
   PASS  lvs          10 of 10 items passed, 549 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_pixel=3 synth_cells=34813 die_area_um2=3.5436e+06 core_area_um2=3.4395e+06 cell_area_um2=6.7997e+05 wire_length_um=3.8764e+06 power_mw=29.814 period_ns=8.695 setup_slack_ns=0.49034 hold_slack_ns=0.062692 timed_endpoints=29151 exceptions=14 excepted_endpoints=8044 max_delays_ns=28.695
   SIGNOFF PASS regulus_ht: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        14 of 14 items passed, 19 s
   PASS  coverage     3 of 3 items passed, 22 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  placement    3 of 3 items passed, 51 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  crossings    8 of 8 items passed, 99 s
   PASS  macros       7 of 7 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  parasitics   3 of 3 items passed, 126 s
   PASS  electrical   19 of 19 items passed, 131 s
   PASS  corners      12 of 12 items passed, 132 s
   PASS  slack        39 of 39 items passed, 132 s
   PASS  clocks       16 of 16 items passed, 187 s
   PASS  constrained  19 of 19 items passed, 187 s
   PASS  exceptions   3 of 3 items passed, 188 s
   PASS  sdc          23 of 23 items passed, 188 s
   PASS  frozen       7 of 7 items passed, 224 s
   PASS  power        4 of 4 items passed, 253 s
   PASS  gatesim      20 of 20 items passed, 353 s
   PASS  routing      6 of 6 items passed, 381 s
   PASS  rtl          7 of 7 items passed, 422 s
   PASS  mutants      2 of 2 items passed, 453 s
   PASS  ir           2 of 2 items passed, 499 s
   PASS  drc          3 of 3 items passed, 603 s
   PASS  lvs          10 of 10 items passed, 617 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_pixel=3 synth_cells=34813 die_area_um2=3.5436e+06 core_area_um2=3.4395e+06 cell_area_um2=6.8152e+05 wire_length_um=3.8777e+06 power_mw=29.833 period_ns=8.695 setup_slack_ns=0.51971 hold_slack_ns=0.042132 timed_endpoints=29151 exceptions=14 excepted_endpoints=8044 max_delays_ns=28.695 cells_added_or_resized=230
   SIGNOFF PASS regulus_ht_b: 31 passed; not applicable: rebuilt, levels, faults

Both runs also noted that density was not checked, that the kit's extra DRC
rules were not run because this is a release of over 10,000 cells, that the
``rtl`` comparison rests 150 of 17,708 points on random cycles, and that
mutants 94 and 109 survive (Runs, mutants, proves both unobservable from
reset). Sign-off's ``equiv`` and ``rtl`` on B compare B's final netlist with
the synthesized netlist and with the RTL, with ``scan_en`` at 0 and the scan
outputs left out. The own proof of B against A printed
``equiv-b: build/flow_b/6_final.v against build/flow/6_final.v, exit 0 after 1 s``.

The ``record`` check compares each run's main figures with
``runs/signoff.csv``. Sign-off refused ``--record`` together with
``--release`` ("CI and releases compare figures with the record; write it in a
run of your own"), which stopped a first attempt (``release-1``) before any
check ran. The figures were then written by two runs of their own on the same
layouts, ``record-a`` and ``record-b`` (every check but DRC, LVS, gate-level
simulation, mutants and the ``rtl`` comparison, with ``--record``), and
committed as 88498e2 before this run.

Whole run with the extra rules
------------------------------

Both revisions were also signed off by whole runs without the release bars,
which run the kit's extra DRC rules (862 rules against the release's 590),
with ``--record``, on the project's own build of the same layouts at commit
da7ad17:

+---------------+----------------------------------------------+------------+--------------------+
| Run           | Verdict                                      | DRC        | Record             |
+===============+==============================================+============+====================+
| ``whole-a``   | SIGNOFF PASS, 29 passed                      | 0 markers, | 14 figures written,|
|               |                                              | 2,161 s    | equal to           |
|               |                                              |            | ``record-a``       |
+---------------+----------------------------------------------+------------+--------------------+
| ``whole-b``   | SIGNOFF PASS, 30 passed (frozen and goals    | 0 markers, | 15 figures written,|
|               | among them)                                  | 2,267 s    | equal to           |
|               |                                              |            | ``record-b``       |
+---------------+----------------------------------------------+------------+--------------------+

``whole-a`` took 36 minutes and ``whole-b`` 38, the second beside a CI run.
Neither changed ``runs/signoff.csv``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2161 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS regulus_ht: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2267 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS regulus_ht_b: 30 passed; not applicable: rebuilt, levels, faults, record
