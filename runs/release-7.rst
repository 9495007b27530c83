release-7: make signoff of A, B, C, the 130 MHz grade and D under the release bars (release 1.5)
================================================================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
7e5e45a beside the locked limits, with an empty build folder. It
synthesized the released RTL at A's period and at the grade's, the patched
RTL of C and D's RTL, built A with the flow, B by its ECO on A's database,
C by its ECO on B's database, the grade and D with their own settings, ran
the whole sign-off of each with ``--release``, and the project's own checks
on each: B's proof against A, C's proof against the patched RTL and ``make
checks-c``, the grade's clock report, and D's proof against its RTL and
``make checks-d``. A's DEF (sha256 e54eca16...), B's (0f943ec6...), C's
(07e316c1...) and the grade's (a45cb302...) equal those of release 1.4 byte
for byte, and D's (bb9ec7eb...) equals that of ``d-3``. It took 73 minutes
from the clone (23:29:44 to 00:42:20), 60 of them for sign-off and the
checks, on a machine that also ran two proofs of the register port.

All five ended in ``SIGNOFF PASS``, and every own check passed. The last
line that the target printed was "The three revisions, the grade and D
signed off, and every own check passed". Each run's lock check passed, and
D's goals check passed on ``die_area_um2`` against its locked bounds.

+-----------------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| Figure                | A               | B               | C               | 130 MHz grade   | D               |
+=======================+=================+=================+=================+=================+=================+
| Verdict               | SIGNOFF PASS    | SIGNOFF PASS    | SIGNOFF PASS    | SIGNOFF PASS    | SIGNOFF PASS    |
+-----------------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| Setup WNS, slow (ns)  | +0.490          | +0.520          | +0.521          | +0.460          | +0.748          |
+-----------------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| Hold WNS, fast (ns)   | +0.063 at 40 ps | +0.042 at 60 ps | +0.041 at 60 ps | +0.054 at 60 ps | +0.087 at 60 ps |
+-----------------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| Mutant survivors      | 94, 109         | 94, 109         | 29, 94, 104     | 94, 109         | 24, 92, 104,    |
|                       |                 |                 |                 |                 | 109             |
+-----------------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| Own checks            | checks          | proof against   | ``proof-c``     | checks-grade,   | ``proof-d``     |
|                       |                 | A, checks-b     | (172 s),        | clock report    | (166 s),        |
|                       |                 |                 | ``checks-c``    |                 | ``checks-d``    |
|                       |                 |                 | (41 s)          |                 | (126 s)         |
+-----------------------+-----------------+-----------------+-----------------+-----------------+-----------------+

Lines from the run:

.. code-block:: text

   Sign-off of a: signoff/regulus_ht.toml
   SIGNOFF PASS regulus_ht: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Sign-off of b: signoff/regulus_ht_b.toml
   SIGNOFF PASS regulus_ht_b: 31 passed; not applicable: rebuilt, levels, faults
   equiv-b: build/flow_b/6_final.v against build/flow/6_final.v, exit 0 after 1 s
   Sign-off of c: signoff/regulus_ht_c.toml
   SIGNOFF PASS regulus_ht_c: 31 passed; not applicable: rebuilt, levels, faults
   netlist: exit 0 after 172 s
   PASS outline, macros, pins and grid are those of B
   checks-c took 41 s
   Sign-off of 130: signoff/regulus_ht_130.toml
   SIGNOFF PASS regulus_ht_130: 31 passed; not applicable: rebuilt, levels, faults
   PASS every SRAM clock pin at least 0.200 ns ahead of its capture registers at slow
   Sign-off of d: signoff/regulus_ht_d.toml
   SIGNOFF PASS regulus_ht_d: 30 passed; not applicable: frozen, rebuilt, levels, faults
   netlist: exit 0 after 166 s
   SCAN PASS: 4 chains shift 4508 cycles each
   PASS hold share 0.01 % is within 8.0 %
   PASS every SRAM clock pin at least 0.300 ns ahead of its capture registers at slow
   checks-d took 126 s
   make signoff took 60 minutes
   The three revisions, the grade and D signed off, and every own check passed

The run did not use ``--record``. D's figures in ``signoff.csv`` are those
of ``whole-d-4`` on the same layout, and its ``record`` check passed against
them. A first attempt from a clone in another folder was stopped after A's
sign-off, because sign-off found no locked limits to compare there and
marked A's lock check not applicable. The run above was made from a clone
in the folder where sign-off finds them, and every lock check passed.
