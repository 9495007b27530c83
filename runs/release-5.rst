release-5: make signoff of A, B and the 130 MHz grade under the release bars (release 1.3)
==========================================================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
af719cd beside the locked limits, with an empty build folder, beside a CI run
on another clone. It synthesized the RTL at A's period and at the grade's,
built A with the flow, B by the ECO on A's database and the grade with its
own settings, ran the whole sign-off of each with ``--release``, and the
project's own checks on each: B's proof against A, and for the grade its
clock report as well. A's DEF (sha256 e54eca16...) and B's (0f943ec6...)
equal those of releases 1.0 to 1.2 byte for byte, and the grade's
(a45cb302...) equals ``g130-route-8``. It took 44 minutes from the clone
(07:17:10 to 08:01:06), 35 of them for sign-off and the checks, on 8 threads
for sign-off and 4 for the layout stages.

All three ended in ``SIGNOFF PASS``, and every own check passed. The
corrected bench passed all twelve runs at both periods, so the grade's
coverage, mutants and gate-level simulation were counted at 7.692 ns, and
``tb/pending`` was empty.

+----------------------------------+-------------------+-------------------+--------------------+
| Figure                           | A                 | B                 | 130 MHz grade      |
+==================================+===================+===================+====================+
| Verdict                          | SIGNOFF PASS      | SIGNOFF PASS      | SIGNOFF PASS       |
+----------------------------------+-------------------+-------------------+--------------------+
| Setup WNS, slow (ns)             | +0.490            | +0.520            | +0.460             |
+----------------------------------+-------------------+-------------------+--------------------+
| Hold WNS, fast (ns)              | +0.063 at 40 ps   | +0.042 at 60 ps   | +0.054 at 60 ps    |
+----------------------------------+-------------------+-------------------+--------------------+
| Worst edge, slow (ns)            | 1.366 (limit 1.5) | 0.962 (limit 1.0) | 0.836 (limit 1.0)  |
+----------------------------------+-------------------+-------------------+--------------------+
| Static IR drop, VDD              | 0.127%            | 0.128%            | 0.058%             |
+----------------------------------+-------------------+-------------------+--------------------+
| Power, workload, typical (mW)    | 29.81             | 29.83             | 33.20              |
+----------------------------------+-------------------+-------------------+--------------------+
| Cell area (um2)                  | 679,968           | 681,525           | 693,622            |
+----------------------------------+-------------------+-------------------+--------------------+
| Clock skew, clock slew at typ    | 0.279 ns, 121.4   | 0.282 ns, 121.4   | 0.206 ns, 83.0 ps  |
|                                  | ps                | ps                |                    |
+----------------------------------+-------------------+-------------------+--------------------+
| Coverage, lines and branches     | 100%, 100%        | 100%, 100%        | 100%, 100%         |
+----------------------------------+-------------------+-------------------+--------------------+
| Mutants, all and control logic   | 100%, 90%         | 100%, 90%         | 100%, 90%          |
+----------------------------------+-------------------+-------------------+--------------------+
| Hold-buffer share (own check)    | 0.05%             | 0.20%             | 0.13%              |
+----------------------------------+-------------------+-------------------+--------------------+
| Scan chains, bits wrong (own     | 0 in 4 chains     | 0 in 4 chains     | 0 in 4 chains      |
| check)                           |                   |                   |                    |
+----------------------------------+-------------------+-------------------+--------------------+
| Floorplan against A (own check)  |                   | frozen parts      | no difference      |
|                                  |                   | unchanged         |                    |
+----------------------------------+-------------------+-------------------+--------------------+
| Clock report (own check)         |                   |                   | skew and SRAM      |
|                                  |                   |                   | leads pass         |
+----------------------------------+-------------------+-------------------+--------------------+

Printed lines, shortened::

   Sign-off of a: signoff/regulus_ht.toml
   SIGNOFF PASS regulus_ht: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN PASS: 4 chains shift 5160 cycles each
   PASS hold share 0.05 % is within 8.0 %
   Sign-off of b: signoff/regulus_ht_b.toml
   SIGNOFF PASS regulus_ht_b: 31 passed; not applicable: rebuilt, levels, faults
   ... Verdict: EQUIVALENT (exit 0) ...
   PASS macros, registers and grid are unchanged
   Sign-off of 130: signoff/regulus_ht_130.toml
   SIGNOFF PASS regulus_ht_130: 31 passed; not applicable: rebuilt, levels, faults
   PASS hold share 0.13 % is within 8.0 %
   PASS outline, macros, pins and grid are those of A
   PASS pix_clk skew within 0.300 ns at slow, fast
   PASS every SRAM clock pin at least 0.200 ns ahead of its capture registers at slow
   make signoff took 35 minutes
   Both revisions and the grade signed off, and every own check passed

Sign-off's ``rtl`` check rests 150 compare points on random cycles for each
of the three. Under the release bars sign-off leaves the kit's extra DRC
rules out at over 10,000 cells, and density is not checked. The whole runs
that add those rules passed for A and B in release 1.0 (``whole-a``,
``whole-b``) and for the grade's layout in ``g130-whole-2``, whose figures
are in ``signoff.csv``, since sign-off takes no ``--record`` together with
``--release``.

CI on a clean clone of af719cd, beside this run, passed 22 of 22 steps in
935 s.
