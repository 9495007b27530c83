Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner for setup and at the worse of the two corners for hold, in ns.
"Estimated" figures come from placement parasitics, before the clock tree.
A "+" after a commit marks stage scripts that were not committed yet at the
time of the run. Rows from ``route-4`` on give sign-off's own figures; hold of the B runs is
at B's 60 ps of uncertainty. Each run that decided something has a record of
its own beside this table: ``place-1``, ``route-1`` to ``route-4``,
``route-6``, ``signoff-1``, ``signoff-3``, ``signoff-4``, ``clock-skew``
(``clock-0`` to ``clock-2``), ``eco-b`` (``eco-b-1`` to ``eco-b-3``) and
``release-2``, besides the records of checks and proofs (``checks``,
``b-checks``, ``exceptions``, ``path-groups``, ``mutants``, ``handoff``,
``ir-feed``, ``reset-race``, ``access-checks``; ``eco-check-1`` is in ``eco-b``, and
``release-3`` has a record of its own). The 130 MHz grade's runs
(``g130-*``) are recorded in ``grade-130``, its own checks in
``checks-130``, and ``release-4`` (release 1.2) has a record of its own.
``bench-placement`` records the bench's reset placement and the cfg reset at
its 5 ns minimum. Revision C's builds (``eco-c-1`` to ``eco-c-4``) are
recorded in ``eco-c``, and its whole run ``whole-c-1``, which wrote C's
figures to ``signoff.csv``, in ``whole-c-1.txt``. Derivative D's runs
(``d-0`` to ``d-2``) are recorded in ``d-1``, the rebuilds of A, B, C and
the grade with the general floorplan scripts in ``floorplan-general``, and
D's whole run ``whole-d-3`` (``whole-d-2`` wrote D's figures first, for
``d-1``), in ``whole-d-3.txt``. D's release layout ``d-3``, its rebuild of
``d-1`` (``d-1r``) and the grid fix are recorded in ``d-3``, and its whole
run ``whole-d-4``, which wrote D's figures to ``signoff.csv`` last, in
``whole-d-4.txt``. ``release-7`` (release 1.5) has a record of its own.
D's base with spare cells ``d-4`` is recorded in ``d-4`` and its whole run
``whole-d-5``, which wrote D's figures to ``signoff.csv`` last, in
``whole-d-5.txt``. D1's metal-only ECO ``d1-1`` is recorded in ``d1-1`` and
its whole run ``whole-d1-1``, which wrote D1's figures, in
``whole-d1-1.txt``. ``release-8`` (release 1.6) has a record of its own.
D's power split by module and register group is recorded in ``power-d``,
and revision D2's layout ``d2-1`` in ``d2-1`` with its whole run
``whole-d2-1`` (SIGNOFF FAIL on one electrical item, not recorded in
``signoff.csv``) in ``whole-d2-1.txt``. The layouts with the mends of DR30
and DR41 (``rebuild-3``, ``eco-b-4``, ``eco-c-5``, ``g130-route-9``,
``d-5``, ``d2-2``), the runs that recorded their figures (``record_a`` to
``record_d2``, ``goals_b``, ``goals_c``) and the make signoff run
``release-9`` with its runs made again are recorded in ``release-9``, and
``release-10`` (release 1.7), the make signoff run that passed whole on the
same layouts, in ``release-10``.
``signoff.csv`` also holds the grade's figures of ``g130-whole-2``, which
replaced those of ``g130-whole-1``. ``signoff.csv`` is written by ``signoff run --record`` and holds
the figures of ``record-a`` and ``record-b``, which ``whole-a`` and
``whole-b`` wrote again unchanged.

+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| Run                   | Commit  | Stage reached        | WNS    | TNS   | Hold   | Overflow | DRC | Cell area   |
|                       |         |                      |        |       |        |          |     | (um2)       |
+=======================+=========+======================+========+=======+========+==========+=====+=============+
| ``synth-n10``         | 89372e7 | synthesis            | -1.277 |       |        |          |     | 535,287     |
|                       |         | (wire-load estimate) |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``place-1``           | 89372e7 | detailed placement   | +1.025 | 0.000 | +0.112 |          |     | 657,940     |
|                       |         | (estimated)          |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-0``           | aee70d7+| global route, stopped| +0.425 | 0.000 | +0.061 | 23,868   |     | 699,424     |
|                       |         | (estimated)          |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-1``           | aee70d7+| detailed route       | +0.600 | 0.000 | +0.067 | 0        | 8640| 702,117     |
|                       |         | (estimated)          |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-2``           | aee70d7+| final, extracted     | +0.523 | 0.000 | +0.059 | 0        | 0   | 702,144     |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-3``           | aee70d7+| final, extracted     | +0.043 | 0.000 | +0.068 | 0        | 0   | 702,537     |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-4``           | aee70d7+| final, quick         | +0.447 | 0.000 | +0.056 | 0        | 0   | 678,899     |
|                       |         | sign-off             |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-5``           | aee70d7+| whole sign-off       | +0.633 | 0.000 | +0.048 | 0        | 0   | 683,149     |
|                       |         | (``signoff-1``)      |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-6``           | aee70d7+| final, quick         | +0.754 | 0.000 | +0.061 | 0        | 0   | 681,115     |
|                       |         | sign-off             |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-7``           | aee70d7+| whole sign-off       | +0.691 | 0.000 | +0.059 | 0        | 0   | 680,640     |
|                       |         | (``signoff-2``,      |        |       |        |          |     |             |
|                       |         | recorded)            |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``rebuild-1``         | 0451fc9 | whole sign-off       | +0.691 | 0.000 | +0.059 | 0        | 0   | 680,640     |
|                       |         | (``signoff-3``),     |        |       |        |          |     |             |
|                       |         | SIGNOFF PASS         |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``signoff-4``         | 0db9856 | ``make signoff`` from| +0.691 | 0.000 | +0.059 | 0        | 0   | 680,640     |
|                       |         | a clean clone,       |        |       |        |          |     |             |
|                       |         | SIGNOFF PASS         |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``clock-1``           | 7f1556c+| final, quick         | +0.737 | 0.000 | +0.060 | 0        | 0   |             |
|                       |         | sign-off, first      |        |       |        |          |     |             |
|                       |         | branch balance       |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``clock-2``           | 7f1556c+| final, quick         | +0.490 | 0.000 | +0.063 | 0        | 0   | 679,963     |
|                       |         | sign-off, skew       |        |       |        |          |     | (flow)      |
|                       |         | 0.279 ns             |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``eco-b-1``           | d3a2bf9+| B ECO on             | +0.673 | 0.000 | +0.044 | 0        | 0   | 681,224     |
|                       |         | ``rebuild-1``, quick |        |       |        |          |     |             |
|                       |         | sign-off             |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``eco-b-2``           | d3a2bf9+| B ECO on             | +0.680 | 0.000 | +0.046 | 0        | 0   | 682,189     |
|                       |         | ``rebuild-1``, quick |        |       |        |          |     |             |
|                       |         | sign-off             |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``b-whole-1``         | 7f1556c | whole sign-off of    | +0.680 | 0.000 | +0.046 | 0        | 0   | 682,189     |
|                       |         | ``eco-b-2``, FAIL    |        |       |        |          |     |             |
|                       |         | on record only       |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``rebuild-2``,        | 72ccaa4 | A final, sign-off    | +0.490 | 0.000 | +0.063 | 0        | 0   | 679,968     |
| ``record-a``          |         | but DRC, LVS,        |        |       |        |          |     |             |
|                       |         | gatesim, recorded    |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``eco-b-3``,          | 72ccaa4 | B ECO on             | +0.520 | 0.000 | +0.042 | 0        | 0   | 681,525     |
| ``record-b``          |         | ``rebuild-2``,       |        |       |        |          |     |             |
|                       |         | recorded             |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``release-1``         | f8d9228 | stopped: sign-off    |        |       |        |          |     |             |
|                       |         | refused --record     |        |       |        |          |     |             |
|                       |         | with --release       |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``release-2`` A       | 88498e2 | ``make signoff``     | +0.490 | 0.000 | +0.063 | 0        | 0   | 679,968     |
|                       |         | --release, clean     |        |       |        |          |     |             |
|                       |         | clone, SIGNOFF PASS  |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``release-2`` B       | 88498e2 | same run,            | +0.520 | 0.000 | +0.042 | 0        | 0   | 681,525     |
|                       |         | SIGNOFF PASS         |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``whole-a``           | da7ad17 | whole sign-off of A  | +0.490 | 0.000 | +0.063 | 0        | 0   | 679,968     |
|                       |         | with extra DRC,      |        |       |        |          |     |             |
|                       |         | recorded, PASS       |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``whole-b``           | da7ad17 | whole sign-off of B  | +0.520 | 0.000 | +0.042 | 0        | 0   | 681,525     |
|                       |         | with extra DRC,      |        |       |        |          |     |             |
|                       |         | recorded, PASS       |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``eco-check-1``       | 21797a9+| B's ECO check on     | +0.518 | 0.000 | +0.042 | 0        | 0   | 681,525     |
|                       |         | sign-off's           |        |       |        |          |     |             |
|                       |         | extraction, 39 of 39 |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``release-3`` A       | 4ae3c7b | ``make signoff``     | +0.490 | 0.000 | +0.063 | 0        | 0   | 679,968     |
|                       |         | ``--release``, fresh |        |       |        |          |     |             |
|                       |         | clone, SIGNOFF PASS  |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``release-3`` B       | 4ae3c7b | same run,            | +0.520 | 0.000 | +0.042 | 0        | 0   | 681,525     |
|                       |         | SIGNOFF PASS         |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-place-2``      | 263be9e+| grade, detailed      | +0.189 | 0.000 | +0.097 |          |     |             |
|                       |         | placement (estimated)|        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-route-1``      | 263be9e+| grade, routed, sign- | +0.349 | 0.000 | +0.044 | 0        | 0   | 695,127     |
|                       |         | off --only, bench    |        |       |        |          |     |             |
|                       |         | open                 |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-place-3``      | 263be9e+| grade, reset branch, | +0.189 | 0.000 | +0.097 |          |     |             |
|                       |         | placement (estimated)|        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-route-2``      | 263be9e+| grade, first whole   | +0.280 | 0.000 | +0.069 | 0        | 0   | 696,922     |
|                       |         | sign-off, skew 0.587 |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-route-3``      | 263be9e+| grade, latest-first  | +0.314 | 0.000 | +0.046 | 0        |     | 693,603     |
|                       |         | balancing, slew fail |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-route-4``      | 91ce764 | grade, test-port     | +0.164 | 0.000 | +0.047 | 0        | 0   | 694,226     |
|                       |         | margin, whole        |        |       |        |          |     |             |
|                       |         | sign-off             |        |       |        |          |     |             |
|                       |         | ``g130-whole-1``     |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-whole-1``      | 91ce764 | grade, whole sign-off| +0.164 | 0.000 | +0.047 | 0        | 0   | 694,226     |
|                       |         | with extra DRC,      |        |       |        |          |     |             |
|                       |         | recorded, OPEN       |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``release-4`` A       | 00ac660 | ``make signoff``     | +0.490 | 0.000 | +0.063 | 0        | 0   | 679,968     |
|                       |         | ``--release``, fresh |        |       |        |          |     |             |
|                       |         | clone, SIGNOFF PASS  |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``release-4`` B       | 00ac660 | same run,            | +0.520 | 0.000 | +0.042 | 0        | 0   | 681,525     |
|                       |         | SIGNOFF PASS         |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``release-4`` grade   | 00ac660 | same run, SIGNOFF    | +0.164 | 0.000 | +0.047 | 0        | 0   | 694,226     |
|                       |         | FAIL on the bench    |        |       |        |          |     |             |
|                       |         | items alone          |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-route-5``      | 9cc1bfa+| grade, deep free     | +0.348 | 0.000 | +0.048 | 0        |     | not read    |
|                       |         | leaves lifted, sign- |        |       |        |          |     |             |
|                       |         | off timing           |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-route-6``      | 9cc1bfa+| grade, tree built    | +0.382 | 0.000 | +0.053 | 0        |     |             |
|                       |         | inside the fence     |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-route-7``      | 9cc1bfa+| grade, capture-gate  | +0.318 | 0.000 | +0.054 | 0        |     |             |
|                       |         | delay, skew 0.202 ns |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-tp-7``         | 9cc1bfa+| grade, designed      | +0.380 | 0.000 | +0.046 | 0        |     | 697,105     |
|                       |         | test-port trees on   |        |       |        |          |     |             |
|                       |         | route-4's tree       |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-route-8``      | c552c62 | grade, both, release | +0.460 | 0.000 | +0.054 | 0        | 0   | 693,622     |
|                       |         | 1.3 layout           |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-whole-2``      | af719cd | grade, whole sign-   | +0.460 | 0.000 | +0.054 | 0        | 0   | 693,622     |
|                       |         | off with extra DRC,  |        |       |        |          |     |             |
|                       |         | recorded, SIGNOFF    |        |       |        |          |     |             |
|                       |         | PASS                 |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``access-1``          | 8f13999+| RTL simulation, the  |        |       |        |          |     |             |
|                       |         | committed bench with |        |       |        |          |     |             |
|                       |         | the access checker,  |        |       |        |          |     |             |
|                       |         | 21 of 22 runs, FAIL  |        |       |        |          |     |             |
|                       |         | on the bench's guard |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``access-2``          | 8f13999+| RTL simulation, the  |        |       |        |          |     |             |
|                       |         | corrected bench with |        |       |        |          |     |             |
|                       |         | the access checker,  |        |       |        |          |     |             |
|                       |         | 24 of 24 runs, PASS  |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``bench-placement``   | 9cc1bfa+| bench in both        |        |       |        |          |     |             |
|                       |         | simulators at 8.695  |        |       |        |          |     |             |
|                       |         | and 7.692 ns, 12 of  |        |       |        |          |     |             |
|                       |         | 12 runs; sign-off    |        |       |        |          |     |             |
|                       |         | function checks of A |        |       |        |          |     |             |
|                       |         | and the grade, gate- |        |       |        |          |     |             |
|                       |         | level A, B, grade    |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``eco-c-1``           | 2b0f75f | C ECO on B; whole    | +0.528 | 0.000 | +0.041 | 0        | 0   | 682,420     |
|                       |         | sign-off FAIL on     |        |       |        |          |     |             |
|                       |         | frozen (no except)   |        |       |        |          |     |             |
|                       |         | and record only      |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``eco-c-2``           | a1098ce | C ECO, DR26's tag;   |        |       |        |          |     |             |
|                       |         | one register on an   |        |       |        |          |     |             |
|                       |         | upper clock tap      |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``eco-c-3``           | 78977d3 | C ECO, register      |        |       |        |          |     |             |
|                       |         | leaves only; 35 hold |        |       |        |          |     |             |
|                       |         | buffers at 40 ps     |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``eco-c-4``,          | 244c6a0 | C ECO, 20 ps hold    | +0.521 | 0.000 | +0.041 | 0        | 0   | 682,130     |
| ``whole-c-1``         |         | margin; whole sign-  |        |       |        |          |     |             |
|                       |         | off recorded,        |        |       |        |          |     |             |
|                       |         | SIGNOFF PASS         |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``fp-general-1``,     | 9a92441,| A, B, C and the      |        |       |        |          |     |             |
| ``fp-general-2``      | 373edfa | grade rebuilt with   |        |       |        |          |     |             |
|                       |         | the general floorplan|        |       |        |          |     |             |
|                       |         | scripts, byte for    |        |       |        |          |     |             |
|                       |         | byte                 |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``d-0``               | c2ffe29+| D placed, A's loop   | +0.444 | 0.000 | +0.101 |          |     |             |
|                       |         | cluster (estimated)  |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``d-1``,              | c2ffe29 | D to GDS; whole      | +0.735 | 0.000 | +0.085 | 0        | 0   | 630,468     |
| ``whole-d-1``,        |         | sign-off PASS but    |        |       |        |          |     |             |
| ``whole-d-2``         |         | record, then         |        |       |        |          |     |             |
|                       |         | recorded, PASS       |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``d-2``,              | 373edfa | D, half-cycle        | +0.417 | 0.000 | +0.073 | 0        | 0   | 632,830     |
| ``whole-d-3``         |         | sources at the       |        |       |        |          |     |             |
|                       |         | middle; whole        |        |       |        |          |     |             |
|                       |         | sign-off recorded,   |        |       |        |          |     |             |
|                       |         | SIGNOFF PASS         |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``d-1r``              | 4e4c657 | d-1's settings with  |        |       |        |          |     |             |
|                       |         | A's TopMetal1        |        |       |        |          |     |             |
|                       |         | offset, scratch      |        |       |        |          |     |             |
|                       |         | folder; d-1's DEF    |        |       |        |          |     |             |
|                       |         | byte for byte        |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``d-3``,              | 4e4c657 | D's release layout,  | +0.748 | 0.000 | +0.087 | 0        | 0   | 635,111     |
| ``whole-d-4``         |         | d-1's placement,     |        |       |        |          |     |             |
|                       |         | TopMetal1 offset 8.7 |        |       |        |          |     |             |
|                       |         | um; whole sign-off   |        |       |        |          |     |             |
|                       |         | with the die-area    |        |       |        |          |     |             |
|                       |         | goal recorded,       |        |       |        |          |     |             |
|                       |         | SIGNOFF PASS         |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``release-7``         | 7e5e45a | make signoff         |        |       |        |          |     |             |
|                       |         | --release on a fresh |        |       |        |          |     |             |
|                       |         | clone, A, B, C,      |        |       |        |          |     |             |
|                       |         | grade and D, SIGNOFF |        |       |        |          |     |             |
|                       |         | PASS each            |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``d-4``,              | 6431a97 | D's base with 35     | +0.682 | 0.000 | +0.082 | 0        | 0   | 637,375     |
| ``whole-d-5``         |         | spare groups, d-3's  |        |       |        |          |     |             |
|                       |         | flow; whole sign-off |        |       |        |          |     |             |
|                       |         | with the die-area    |        |       |        |          |     |             |
|                       |         | goal recorded,       |        |       |        |          |     |             |
|                       |         | SIGNOFF PASS         |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``d1-1``,             | ece936f | D1, metal-only ECO   | +0.682 | 0.000 | +0.082 | 0        | 0   | 637,375     |
| ``whole-d1-1``        |         | on d-4 with six      |        |       |        |          |     |             |
|                       |         | spares; whole        |        |       |        |          |     |             |
|                       |         | sign-off with frozen |        |       |        |          |     |             |
|                       |         | and goals recorded,  |        |       |        |          |     |             |
|                       |         | SIGNOFF PASS         |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``release-8``         | 4f1c89f | make signoff         |        |       |        |          |     |             |
|                       |         | --release on a fresh |        |       |        |          |     |             |
|                       |         | clone, A, B, C,      |        |       |        |          |     |             |
|                       |         | grade, D and D1,     |        |       |        |          |     |             |
|                       |         | SIGNOFF PASS each    |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``rebuild-3``         | 7f19484 | A, final, extracted  | +0.427 | 0.000 | +0.036 | 0        | 0   | 680,930     |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``eco-b-4``           | 7f19484 | B, ECO on rebuild-3  | +0.415 | 0.000 | +0.042 | 0        | 0   | 682,507     |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``eco-c-5``           | 7f19484 | C, ECO on eco-b-4    | +0.416 | 0.000 | +0.041 | 0        | 0   | 683,107     |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``g130-route-9``      | 7f19484 | grade, final         | +0.211 | 0.000 | +0.047 | 0        | 0   | 696,819     |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``d-5``               | 7f19484 | D and D1, final      | +0.711 | 0.000 | +0.096 | 0        | 0   | 634,236     |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``d2-2``              | 7f19484 | D2, final            | +0.742 | 0.000 | +0.074 | 0        | 0   | 608,013     |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``release-9``         | 7f19484 | make signoff         |        |       |        |          |     |             |
|                       |         | --release on a fresh |        |       |        |          |     |             |
|                       |         | clone, seven levels; |        |       |        |          |     |             |
|                       |         | A, grade, D, D2 PASS;|        |       |        |          |     |             |
|                       |         | B, C, D1 run again   |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``release-10``        | 55d7b4b | make signoff         |        |       |        |          |     |             |
|                       |         | --release on a fresh |        |       |        |          |     |             |
|                       |         | clone, seven levels  |        |       |        |          |     |             |
|                       |         | on release-9's       |        |       |        |          |     |             |
|                       |         | layouts, SIGNOFF     |        |       |        |          |     |             |
|                       |         | PASS each            |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
