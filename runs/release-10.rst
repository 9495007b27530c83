release-10: make signoff of the seven levels, whole in one run, for release 1.7
===============================================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
55d7b4b beside the locked limits, with an empty build folder, from 05:25 to
08:01 (155 minutes, 138 of them for sign-off and the own checks). It built
every level from the committed files as in ``release-9`` and ran the whole
sign-off of each with ``--release`` and the project's own checks. Every
level ended in ``SIGNOFF PASS`` and every own check passed, and the target
ended with "The three revisions, the grade, D, D1 and D2 signed off, and
every own check passed". Nothing was run again. Commit 55d7b4b differs from
86292b8, the commit of ``release-9``'s record, in the plan and the design
review alone.

Layouts
-------

Every final DEF of the clone equals the one built in the working tree, and
so the one of ``release-9``, byte for byte:

+------------------+----------------+-----------------------------+
| Layout           | DEF sha256     | Level                       |
+==================+================+=============================+
| ``rebuild-3``    | bbaf9dfc...    | A                           |
+------------------+----------------+-----------------------------+
| ``eco-b-4``      | 0b115348...    | B                           |
+------------------+----------------+-----------------------------+
| ``eco-c-5``      | 910af02f...    | C                           |
+------------------+----------------+-----------------------------+
| ``g130-route-9`` | 84874a6a...    | the 130 MHz grade           |
+------------------+----------------+-----------------------------+
| ``d-5``          | e074f6ea...    | D, and D1 (a copy)          |
+------------------+----------------+-----------------------------+
| ``d2-2``         | f3ccc3c9...    | D2                          |
+------------------+----------------+-----------------------------+

Verdicts
--------

+-------+-------------------------------+----------------------------------------------------+
| Level | Whole sign-off in the run     | Own checks in the run                              |
+=======+===============================+====================================================+
| A     | ``SIGNOFF PASS``, 30 passed   | ``checks`` passed                                  |
+-------+-------------------------------+----------------------------------------------------+
| B     | ``SIGNOFF PASS``, 31 passed   | ``equiv-b`` and ``checks-b`` passed                |
+-------+-------------------------------+----------------------------------------------------+
| C     | ``SIGNOFF PASS``, 31 passed   | ``proof-c``, ``checks-c`` and                      |
|       |                               | ``tag-abort-proof-c`` (605 s) passed               |
+-------+-------------------------------+----------------------------------------------------+
| grade | ``SIGNOFF PASS``, 31 passed   | ``checks-grade`` and the clock report passed       |
+-------+-------------------------------+----------------------------------------------------+
| D     | ``SIGNOFF PASS``, 30 passed   | ``proof-d``, ``checks-d``, ``tag-abort-proof-d``   |
|       |                               | and ``mutant-proof-collision-d`` (46 of 46 runs,   |
|       |                               | 1,421 s) passed                                    |
+-------+-------------------------------+----------------------------------------------------+
| D1    | ``SIGNOFF PASS``, 30 passed   | ``proof-d1``, ``checks-d1`` (``same-layout-d1``    |
|       |                               | included) and ``port-proof-d1`` passed             |
+-------+-------------------------------+----------------------------------------------------+
| D2    | ``SIGNOFF PASS``, 31 passed   | ``proof-d2``, ``rtl-proof-d2``, ``checks-d2`` and  |
|       |                               | ``port-proof-d2`` passed                           |
+-------+-------------------------------+----------------------------------------------------+

The checks that were not applicable: frozen at A, D and D1, whose
configurations freeze nothing, and rebuilt, levels and faults at every
level, which the configurations do not use.

Figures
-------

The setup, hold, shift setup, power, IR drop, clock skew and mutant
figures of all seven levels, read from each level's ``report.json``, equal
those of ``release-9`` to the digits that the documents give. The own
checks' figures (hold-cell share, utilization) were not compared, and they
ran on the same DEFs. Sign-off's record check, which holds the
recorded figures of ``runs/signoff.csv``, passed at every level. The file
was not written again. The mutant figures are those of ``release-9``: 29 of
30 over all modules for A, B, C, the grade, D and D1, 28 of 30 for D2, and
18 of 20 (A, B, C, grade) or 17 of 20 (D, D1, D2) on control logic.

Lines from the run
------------------

``release-10-signoff.txt`` beside this record holds every check line and
the verdict of the seven whole runs, written by
``scripts/signoff_excerpts.py`` from the clone's ``build/signoff/*.txt``.
The lines that ``make signoff`` printed for the verdicts and the own
checks:

.. code-block:: text

   SIGNOFF PASS regulus_ht: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS regulus_ht_b: 31 passed; not applicable: rebuilt, levels, faults
   equiv-b: build/flow_b/6_final.v against build/flow/6_final.v, exit 0 after 1 s
   SIGNOFF PASS regulus_ht_c: 31 passed; not applicable: rebuilt, levels, faults
   netlist: exit 0 after 181 s
   tag-abort-proof-c: PASS, every access made as the interface counts across pixel-reset aborts, in 605 s
   SIGNOFF PASS regulus_ht_130: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS regulus_ht_d: 30 passed; not applicable: frozen, rebuilt, levels, faults
   netlist: exit 0 after 172 s
   FIGURE spare_cells 462
   tag_abort, prove, host lowering reg_req by edge 7: PASS, after 371 s
   collision_buffer_only, lemmas: 46 of 46 runs passed, 1421 s for the target
   SIGNOFF PASS regulus_ht_d1: 30 passed; not applicable: frozen, rebuilt, levels, faults
   netlist: exit 0 after 161 s
   same-layout-d1: PASS, D1's final DEF, netlist and GDS equal D's
   port-proof-d1: PASS, checks (a) to (c) proved with an acknowledge within 17 edges, 6 cases reached, in 30 s
   SIGNOFF PASS regulus_ht_d2: 31 passed; not applicable: rebuilt, levels, faults
   proof-d2: PASS, build/flow_d2/6_final.v equals D2's RTL
   rtl-proof-d2: PASS, D2's register file equals D1's at every output from reset, in 15 s
   port-proof-d2: PASS, checks (a) to (c) proved with an acknowledge within 17 edges, 6 cases reached, in 35 s
   make signoff took 138 minutes
   The three revisions, the grade, D, D1 and D2 signed off, and every own check passed

What the run does not hold
--------------------------

* The commits after 55d7b4b add the proof of mutant 14 (``make
  mutant-14``), which is not part of ``make signoff``, and change
  documents and a make comment; they change no RTL, constraint, flow or
  sign-off file. The proof ran on its own (Runs, mutants), and CI ran it on
  a clean clone of af589ca.
* The run ran beside CI on a clean clone and the mutant-14 trials, so its
  times are longer than alone.
