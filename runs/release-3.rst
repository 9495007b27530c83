release-3: make signoff of both revisions under the release bars (release 1.1)
==============================================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
4ae3c7b beside the locked limits, with an empty build folder, beside a CI run
on another clone. It synthesized the RTL, built A with the flow and B by the
ECO on A's database, judged B on sign-off's extraction in the ECO's last step
(39 of 39 targets met), ran the whole sign-off of A and then of B with
``--release``, and the project's own checks on both, with B's proof against
A. A's DEF (sha256 e54eca16...) and B's (0f943ec6...) equal those of
``rebuild-2`` and ``eco-b-3`` byte for byte. It took 34 minutes from the
clone (2,022 s), 27 of them for sign-off and the checks, on 8 threads for
sign-off and 4 for the layout stages.

The layouts are those of ``release-2``, and so are their figures. The bench
has eleven runs now, so sign-off's bench check counts 15 items and its
gate-level simulation 22.

+----------------------------------+----------------------+----------------------+
| Figure                           | A                    | B                    |
+==================================+======================+======================+
| Verdict                          | SIGNOFF PASS         | SIGNOFF PASS         |
+----------------------------------+----------------------+----------------------+
| Setup WNS, slow (ns)             | +0.490               | +0.520               |
+----------------------------------+----------------------+----------------------+
| Hold WNS, fast (ns)              | +0.063 at 40 ps      | +0.042 at 60 ps      |
+----------------------------------+----------------------+----------------------+
| Static IR drop, worse rail       | 0.127%               | 0.128%               |
+----------------------------------+----------------------+----------------------+
| Power, workload, typical (mW)    | 29.81                | 29.83                |
+----------------------------------+----------------------+----------------------+
| Cell area (um2)                  | 679,968              | 681,525              |
+----------------------------------+----------------------+----------------------+
| Clock skew, clock slew at typ    | 0.279 ns, 121.4 ps   | 0.282 ns, 121.4 ps   |
+----------------------------------+----------------------+----------------------+
| Coverage, lines and branches     | 100%, 100%           | 100%, 100%           |
+----------------------------------+----------------------+----------------------+
| Mutants, all and control logic   | 100%, 90%            | 100%, 90%            |
+----------------------------------+----------------------+----------------------+
| Cells added, resized, moved      |                      | 195, 35, 5           |
+----------------------------------+----------------------+----------------------+
| Hold-buffer share (own check)    | 0.05%                | 0.20%                |
+----------------------------------+----------------------+----------------------+
| Scan chains, bits wrong (own     | 0 in 4 chains        | 0 in 4 chains        |
| check)                           |                      |                      |
+----------------------------------+----------------------+----------------------+

Sign-off's ``rtl`` check noted that 152 of 17,708 compare points rest on
random cycles (150 in ``release-2``). The kit's extra DRC rules and density
were not run, as sign-off leaves them out at a release of over 10,000 cells.

Revision A printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  bench        15 of 15 items passed, 15 s
   PASS  coverage     3 of 3 items passed, 24 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 65 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  placement    3 of 3 items passed, 82 s
   PASS  crossings    8 of 8 items passed, 93 s
   PASS  macros       7 of 7 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   19 of 19 items passed, 125 s
   PASS  corners      12 of 12 items passed, 127 s
   PASS  slack        39 of 39 items passed, 127 s
   PASS  constrained  19 of 19 items passed, 214 s
   PASS  clocks       16 of 16 items passed, 214 s
   PASS  exceptions   3 of 3 items passed, 214 s
   PASS  sdc          23 of 23 items passed, 215 s
   PASS  power        4 of 4 items passed, 371 s
   PASS  routing      6 of 6 items passed, 419 s
   PASS  gatesim      22 of 22 items passed, 451 s
   PASS  rtl          7 of 7 items passed, 457 s
   PASS  ir           2 of 2 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 622 s
   PASS  lvs          10 of 10 items passed, 686 s
   PASS  drc          3 of 3 items passed, 687 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS regulus_ht: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B printed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  bench        15 of 15 items passed, 21 s
   PASS  coverage     3 of 3 items passed, 24 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 63 s
   PASS  crossings    8 of 8 items passed, 69 s
   PASS  placement    3 of 3 items passed, 95 s
   PASS  parasitics   3 of 3 items passed, 112 s
   PASS  electrical   19 of 19 items passed, 114 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  slack        39 of 39 items passed, 118 s
   PASS  corners      12 of 12 items passed, 118 s
   PASS  macros       7 of 7 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  constrained  19 of 19 items passed, 188 s
   PASS  clocks       16 of 16 items passed, 189 s
   PASS  exceptions   3 of 3 items passed, 193 s
   PASS  sdc          23 of 23 items passed, 193 s
   PASS  frozen       7 of 7 items passed, 248 s
   PASS  power        4 of 4 items passed, 279 s
   PASS  gatesim      22 of 22 items passed, 398 s
   PASS  routing      6 of 6 items passed, 425 s
   PASS  rtl          7 of 7 items passed, 469 s
   PASS  ir           2 of 2 items passed, 539 s
   PASS  mutants      2 of 2 items passed, 544 s
   PASS  drc          3 of 3 items passed, 655 s
   PASS  lvs          10 of 10 items passed, 675 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS regulus_ht_b: 31 passed; not applicable: rebuilt, levels, faults

The run ended with:

.. code-block:: text

   make signoff took 27 minutes
   Both revisions signed off, and every own check passed
