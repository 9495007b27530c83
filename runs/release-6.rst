release-6: make signoff of A, B, C and the 130 MHz grade under the release bars (release 1.4)
==============================================================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
9962884 beside the locked limits, with an empty build folder. It synthesized
the released RTL at A's period and at the grade's and the patched RTL of C,
built A with the flow, B by its ECO on A's database, C by its ECO on B's
database and the grade with its own settings, ran the whole sign-off of each
with ``--release``, and the project's own checks on each: B's proof against
A, C's proof against the patched RTL and ``make checks-c``, and the grade's
clock report. A's DEF (sha256 e54eca16...), B's (0f943ec6...) and the grade's
(a45cb302...) equal those of release 1.3 byte for byte, and C's
(07e316c1...) equals ``eco-c-4``'s. It took 48 minutes from the clone
(13:23:54 to 14:12:35), 39 of them for sign-off and the checks.

All four ended in ``SIGNOFF PASS``, and every own check passed. The last
line that the target printed was "The three revisions and the grade signed
off, and every own check passed".

+-------------------------------+-----------------+-----------------+-----------------+-----------------+
| Figure                        | A               | B               | C               | 130 MHz grade   |
+===============================+=================+=================+=================+=================+
| Verdict                       | SIGNOFF PASS    | SIGNOFF PASS    | SIGNOFF PASS    | SIGNOFF PASS    |
+-------------------------------+-----------------+-----------------+-----------------+-----------------+
| Setup WNS, slow (ns)          | +0.490          | +0.520          | +0.521          | +0.460          |
+-------------------------------+-----------------+-----------------+-----------------+-----------------+
| Hold WNS, fast (ns)           | +0.063 at 40 ps | +0.042 at 60 ps | +0.041 at 60 ps | +0.054 at 60 ps |
+-------------------------------+-----------------+-----------------+-----------------+-----------------+
| Mutant survivors              | 94, 109         | 94, 109         | 29, 94, 104     | 94, 109         |
+-------------------------------+-----------------+-----------------+-----------------+-----------------+
| Own checks                    | checks          | proof against   | ``proof-c``     | checks-grade,   |
|                               |                 | A, checks-b     | (152 s),        | clock report    |
|                               |                 |                 | ``checks-c``    |                 |
|                               |                 |                 | (27 s)          |                 |
+-------------------------------+-----------------+-----------------+-----------------+-----------------+

Lines from the run:

.. code-block:: text

   Sign-off of a: signoff/regulus_ht.toml
   SIGNOFF PASS regulus_ht: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Sign-off of b: signoff/regulus_ht_b.toml
   equiv-b: build/flow_b/6_final.v against build/flow/6_final.v, exit 0 after 1 s
   SIGNOFF PASS regulus_ht_b: 31 passed; not applicable: rebuilt, levels, faults
   Sign-off of c: signoff/regulus_ht_c.toml
   SIGNOFF PASS regulus_ht_c: 31 passed; not applicable: rebuilt, levels, faults
   netlist: exit 0 after 152 s
   SCAN PASS: 4 chains shift 5188 cycles each
   PASS hold share 0.20 % is within 8.0 %
   PASS outline, macros, pins and grid are those of B
   PASS every register skew of C within 0.300 ns, and its new sinks on leaves at slow, fast
   checks-c took 27 s
   Sign-off of 130: signoff/regulus_ht_130.toml
   SIGNOFF PASS regulus_ht_130: 31 passed; not applicable: rebuilt, levels, faults
   make signoff took 39 minutes
   The three revisions and the grade signed off, and every own check passed

The run did not use ``--record``, so ``signoff.csv`` keeps C's figures from
``whole-c-1``, which equal these. CI ran on a clean clone of commit 86a51c2
just before the release (27 of 27 steps in 866 s), and later commits add only
records, documents and C's own bench and mutant targets.
