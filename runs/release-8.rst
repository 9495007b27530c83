release-8: make signoff of A, B, C, the 130 MHz grade, D and D1 under the release bars (release 1.6)
====================================================================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
4f1c89f beside the locked limits, with an empty build folder. It
synthesized the released RTL at A's period and at the grade's, the patched
RTL of C, D's RTL and D1's patched RTL, built A with the flow, B by its ECO
on A's database, C by its ECO on B's database, the grade with its own
settings, D's base with spare cells with D's settings, and D1 by its
metal-only ECO on D's database. It ran the whole sign-off of each with
``--release`` and the project's own checks on each: B's proof against A,
C's proof against the patched RTL, ``make checks-c`` and the register-port
proof across a pixel-reset abort, the grade's clock report, D's proof
against its RTL, ``make checks-d``, its register-port proof and the proof of
``collision_buffer_only``, and D1's proof against its patched RTL, ``make
checks-d1`` with the layer comparison against D, its register-port proof
and the proof of the patched RTL with the wait held clear against D's RTL.

A's DEF (sha256 ``e54eca16...``), B's (``0f943ec6...``), C's
(``07e316c1...``) and the grade's (``a45cb302...``) equal those of release
1.5 byte for byte, D's (``ce6156bc...``) equals that of ``d-4`` and D1's
(``3814dab5...``) that of ``d1-1``. It took 131 minutes from the clone
(05:22:34 to 07:34:02), 116 of them for sign-off and the checks, on a
machine that also ran CI on a clean clone for 21 of those minutes.

All six ended in ``SIGNOFF PASS``, and every own check passed. The last
line that the target printed was "The three revisions, the grade, D and D1
signed off, and every own check passed". Each run's lock check passed, each
record check passed against ``runs/signoff.csv``, D's and D1's goals checks
passed on ``die_area_um2``, and D1's on its cells added, resized and moved
(0). D1's frozen check passed on all ten items against ``d-4``'s DEF.

+-------------------+--------------+--------------+--------------+--------------+--------------+--------------+
| Figure            | A            | B            | C            | 130 MHz      | D            | D1           |
|                   |              |              |              | grade        |              |              |
+===================+==============+==============+==============+==============+==============+==============+
| Verdict           | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
+-------------------+--------------+--------------+--------------+--------------+--------------+--------------+
| DRC (s)           | 630          | 676          | 718          | 682          | 525          | 484          |
+-------------------+--------------+--------------+--------------+--------------+--------------+--------------+
| Own checks        | checks       | proof        | ``proof-c``  | checks-grade,| ``proof-d``  | ``proof-d1`` |
|                   |              | against A,   | (197 s),     | clock report | (214 s),     | (175 s),     |
|                   |              | checks-b     | ``checks-c`` |              | ``checks-d`` | ``checks-d1``|
|                   |              |              | (70 s),      |              | (194 s),     | (145 s),     |
|                   |              |              | register-port|              | register-port| register-port|
|                   |              |              | proof (468 s)|              | proof, the   | proof (28 s),|
|                   |              |              |              |              | collision    | wait held    |
|                   |              |              |              |              | proof (733 s)| clear        |
+-------------------+--------------+--------------+--------------+--------------+--------------+--------------+

Lines from the run:

.. code-block:: text

   SIGNOFF PASS regulus_ht: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS regulus_ht_b: 31 passed; not applicable: rebuilt, levels, faults
   equiv-b: build/flow_b/6_final.v against build/flow/6_final.v, exit 0 after 1 s
   SIGNOFF PASS regulus_ht_c: 31 passed; not applicable: rebuilt, levels, faults
   tag-abort-proof-c: PASS, every access made as the interface counts across pixel-reset aborts, in 468 s
   SIGNOFF PASS regulus_ht_130: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS regulus_ht_d: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FIGURE spare_cells 490
   tag_abort, prove, host lowering reg_req by edge 7: PASS, after 200 s
   collision_buffer_only, lemmas: 46 of 46 runs passed, 733 s for the target
   SIGNOFF PASS regulus_ht_d1: 31 passed; not applicable: rebuilt, levels, faults
   netlist: exit 0 after 175 s
   SCAN PASS: 4 chains shift 4512 cycles each
   layer comparison: PASS, 8 masks change (Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5) (3.6 s)
   port-proof-d1: PASS, checks (a) to (c) proved with an acknowledge within 17 edges, 6 cases reached, in 28 s
   wait-clear-proof-d1: D1's RTL with the wait held clear equals D's, both ways
   make signoff took 116 minutes
   The three revisions, the grade, D and D1 signed off, and every own check passed

The run did not use ``--record``. D's and D1's figures in ``signoff.csv``
are those of ``whole-d-5`` and ``whole-d1-1`` on the same layouts, and
their record checks passed against them. D1's GDS differs in bytes from
that of ``d1-1`` while its DEF is equal, and the layer comparison finds no
shape or instance changed between the two GDS files.
