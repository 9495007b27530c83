release-4: make signoff of A, B and the 130 MHz grade under the release bars (release 1.2)
==========================================================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
00ac660 beside the locked limits, with an empty build folder, beside a CI run
on another clone. It synthesized the RTL twice (A's period and the grade's),
built A with the flow, B by the ECO on A's database and the grade with its own
settings, ran the whole sign-off of each with ``--release`` and the project's
own checks on each, with B's proof against A. A's DEF (sha256 e54eca16...)
and B's (0f943ec6...) equal those of release 1.1 byte for byte, and the
grade's (cce59a36...) equals ``g130-route-4``. It took 42 minutes from the
clone (2,520 s), 33 of them for sign-off and the checks, on 8 threads for
sign-off and 4 for the layout stages.

A and B ended in ``SIGNOFF PASS``. The grade ended in ``SIGNOFF FAIL``: under
the release bars nothing may be open, and its bench, coverage, mutants and
gate-level simulation fail on the bench's ``short_reset`` run alone, the
items that ``tb/pending`` lists (Runs, grade-130, The bench at 7.692 ns).
Every other check of the grade passed, ``record`` among them. Every own check
passed on all three, and B was proved equal to A. ``make signoff`` therefore
ended with ``Not passed: sign-off-130``.

+----------------------------------+-------------------+-------------------+--------------------+
| Figure                           | A                 | B                 | 130 MHz grade      |
+==================================+===================+===================+====================+
| Verdict                          | SIGNOFF PASS      | SIGNOFF PASS      | SIGNOFF FAIL (4    |
|                                  |                   |                   | bench items)       |
+----------------------------------+-------------------+-------------------+--------------------+
| Setup WNS, slow (ns)             | +0.490            | +0.520            | +0.164             |
+----------------------------------+-------------------+-------------------+--------------------+
| Hold WNS, fast (ns)              | +0.063 at 40 ps   | +0.042 at 60 ps   | +0.047 at 60 ps    |
+----------------------------------+-------------------+-------------------+--------------------+
| Static IR drop, worse rail       | 0.127%            | 0.128%            | 0.186%             |
+----------------------------------+-------------------+-------------------+--------------------+
| Power, workload, typical (mW)    | 29.81             | 29.83             | 33.68              |
+----------------------------------+-------------------+-------------------+--------------------+
| Cell area (um2)                  | 679,968           | 681,525           | 694,226            |
+----------------------------------+-------------------+-------------------+--------------------+
| Clock skew, clock slew at typ    | 0.279 ns, 121.4   | 0.282 ns, 121.4   | 0.386 ns, 110.5 ps |
|                                  | ps                | ps                |                    |
+----------------------------------+-------------------+-------------------+--------------------+
| Coverage, lines and branches     | 100%, 100%        | 100%, 100%        | not counted        |
+----------------------------------+-------------------+-------------------+--------------------+
| Mutants, all and control logic   | 100%, 90%         | 100%, 90%         | not drawn          |
+----------------------------------+-------------------+-------------------+--------------------+
| Hold-buffer share (own check)    | 0.05%             | 0.20%             | 0.30%              |
+----------------------------------+-------------------+-------------------+--------------------+
| Utilization, plan basis and      | 53.6%, 54.7%      | 53.6%, 54.7%      | 54.0%, 55.1%       |
| final (own check)                |                   |                   |                    |
+----------------------------------+-------------------+-------------------+--------------------+
| Scan chains, bits wrong (own     | 0 in 4 chains     | 0 in 4 chains     | 0 in 4 chains      |
| check)                           |                   |                   |                    |
+----------------------------------+-------------------+-------------------+--------------------+
| Floorplan against A (own check)  |                   | frozen parts      | no difference      |
|                                  |                   | unchanged         |                    |
+----------------------------------+-------------------+-------------------+--------------------+

Sign-off's ``rtl`` check rests 150, 150 and 149 compare points on random
cycles for A, B and the grade. The kit's extra DRC rules and density were
not run, as sign-off leaves them out at a release of over 10,000 cells; the
grade's whole run ``g130-whole-1`` ran the extra rules and passed.

The grade printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   FAIL  bench        14 of 15 items passed, 16 s
   ERROR coverage     1 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 57 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  crossings    8 of 8 items passed, 94 s
   PASS  macros       7 of 7 items passed, 106 s
   ERROR mutants      0 of 1 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 113 s
   PASS  electrical   19 of 19 items passed, 117 s
   PASS  corners      12 of 12 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  slack        39 of 39 items passed, 118 s
   PASS  constrained  19 of 19 items passed, 175 s
   PASS  clocks       16 of 16 items passed, 175 s
   PASS  sdc          23 of 23 items passed, 179 s
   PASS  exceptions   3 of 3 items passed, 180 s
   PASS  frozen       4 of 4 items passed, 207 s
   PASS  power        4 of 4 items passed, 262 s
   FAIL  gatesim      20 of 22 items passed, 280 s
   PASS  routing      6 of 6 items passed, 352 s
   PASS  rtl          7 of 7 items passed, 387 s
   PASS  ir           2 of 2 items passed, 437 s
   PASS  drc          3 of 3 items passed, 552 s
   PASS  lvs          10 of 10 items passed, 562 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL regulus_ht_130 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

A and B ended:

.. code-block:: text

   SIGNOFF PASS regulus_ht: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS regulus_ht_b: 31 passed; not applicable: rebuilt, levels, faults
   make signoff took 33 minutes
   Not passed: sign-off-130
