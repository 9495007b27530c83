Release notes
=============

Regulus-HT has had nine releases. Release 1.0 delivered the block in two
revisions, A at the base limits and B by a hold and transition ECO on A's
routed database. Release 1.1 kept both layouts and changed the bench, the
interface and the ECO's own check. Release 1.2 added the 130 MHz grade
``regulus_ht_130`` beside them, not signed off, and release 1.3 signed it
off. Release 1.4 added revision C, a functional ECO on B's routed database.
Release 1.5 added derivative D, ``regulus_ht_d``, with four 1024x64 SRAMs,
and release 1.6 gave D's base spare cells and added revision D1,
``regulus_ht_d1``, a metal-only ECO on it. Release 1.7 mends two faults at
every level, adds revision D2, ``regulus_ht_d2``, lays out every level
again and makes D1 D's layout under its own name. Each release is a commit
on which ``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone,
and Runs (release-2) to Runs (release-10) hold the lines that it printed. What
is still open is listed in Open items.

Release 1.7
-----------

Release 1.7 is commit 55d7b4b. On a fresh clone of it ``make signoff
SIGNOFF_ARGS=--release`` passed whole in one run (``release-10``, 155
minutes): every level ended in ``SIGNOFF PASS`` and every own check passed.
Its layouts are those of run ``release-9`` on commit 7f19484, byte for byte.
``release-9`` itself did not pass whole, and the parts that failed there
passed when run again after their causes were mended. Every level's RTL changes, so every level
is laid out again: A by the flow (``rebuild-3``), B by its ECO on A's new
database (``eco-b-4``), C by its ECO on B's (``eco-c-5``), the grade
(``g130-route-9``), D (``d-5``) and D2 (``d2-2``) by the flow with their own
settings. D1's RTL is D's, and its layout is D's.

* DR41: a pixel that the port takes on the ``pix_clk`` edge after a write
  clears ``ENABLE`` stays in its page and is coded with that page's table,
  and a pending ``APPLY`` is copied only after it has left the code lookup
  (``make enable-fall`` at every level).
* DR30: every level's register bridge keeps D1's wait after an
  acknowledge, so a host may hold ``reg_req`` after ``reg_ack`` as long as
  it likes; the seven-edge host rule stays only for overlapping resets
  (DR38). The slow-host group passes on A's, C's, D's, D1's and D2's RTL and
  fails on every bridge without the wait.
* Revision D2 gates the clocks of the register file's held registers in D's
  floorplan: 17.19 mW at the workload against D's 26.70 mW, within its goal
  of 22.0 mW.
* B is signed off under its own limits (transition 1.0 ns, hold uncertainty
  60 ps), and ``make signoff`` covers D2.
* The flow holds the SRAM read data nets within the macro's true 64 fF at
  each repairing stage and frees any net over it, and buffers the input
  ports again after placement repair.
* The new layouts place A's and D's pins anew on the same edges, so a chip
  floorplan made for release 1.6 must take the new places (Integration
  notes). D's base holds 33 spare groups.

+------------------+----------------+------------------------------------------------+
| Run              | Level          | Result                                         |
+==================+================+================================================+
| ``release-10``   | A, B, C, the   | ``SIGNOFF PASS`` at each, and every own check  |
|                  | grade, D, D1,  | passed, in one ``make signoff`` run on commit  |
|                  | D2             | 55d7b4b                                        |
+------------------+----------------+------------------------------------------------+
| ``release-9``    | A              | ``SIGNOFF PASS``, every own check passed       |
+------------------+----------------+------------------------------------------------+
| ``release-9``    | 130 MHz grade  | ``SIGNOFF PASS``, every own check and the      |
|                  |                | clock report passed                            |
+------------------+----------------+------------------------------------------------+
| ``release-9``    | D              | ``SIGNOFF PASS``, ``checks-d`` and the         |
|                  |                | register-port proof passed; ``proof-d``        |
|                  |                | passed when run again; the proof of            |
|                  |                | ``collision_buffer_only`` passed with a longer |
|                  |                | wall (2,201 s)                                 |
+------------------+----------------+------------------------------------------------+
| ``release-9``    | D2             | ``SIGNOFF PASS``, its netlist and register-file|
|                  |                | proofs, ``checks-d2`` and the register-port    |
|                  |                | proof passed                                   |
+------------------+----------------+------------------------------------------------+
| ``release-9``,   | B              | ``SIGNOFF PASS`` when run again after its      |
| run again        |                | record; proof against A and ``checks-b``       |
|                  |                | passed                                         |
+------------------+----------------+------------------------------------------------+
| ``release-9``,   | C              | ``SIGNOFF PASS`` when run again after its      |
| run again        |                | record; ``proof-c``, ``checks-c`` and the      |
|                  |                | register-port proof passed                     |
+------------------+----------------+------------------------------------------------+
| ``release-9``,   | D1             | ``SIGNOFF PASS`` with ``--record`` when run    |
| run again        |                | again; ``proof-d1`` passed when run again,     |
|                  |                | ``checks-d1`` and the register-port proof      |
|                  |                | passed                                         |
+------------------+----------------+------------------------------------------------+

B is signed off under its own limits for the first time. The record runs
``record_a`` to ``record_d2`` and ``goals_b``, ``goals_c`` wrote
``signoff.csv`` for the new layouts.

Slack by path group and clock skew, release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at slow and hold at fast by path group, in ns, on the layouts of
release 1.7 with the parasitics of their record runs ``record_a`` to
``record_d2``: ``make path-groups`` on A, and on B and C with their own
databases and constraints, ``make path-groups-130``, ``make path-groups-d``
and ``make path-groups-d2``. D1's layout is D's byte for byte, so D's
column is D1's too. The overall slacks agree with sign-off's own within
1.1 ps on every level.

+--------------------------------------+-----------------------------------------------------+-----------------------------------------------------+
| Group                                | Setup at slow (ns)                                  | Hold at fast (ns)                                   |
|                                      +--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
|                                      | A      | B      | C      | Grade  | D, D1  | D2     | A      | B      | C      | Grade  | D, D1  | D2     |
+======================================+========+========+========+========+========+========+========+========+========+========+========+========+
| Loop stage L1                        | +0.747 | +1.047 | +1.045 | +0.819 | +0.815 | +1.088 | +0.151 | +0.151 | +0.151 | +0.197 | +0.200 | +0.162 |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| Loop stage L2                        | +1.116 | +1.104 | +1.077 | +0.441 | +0.775 | +1.015 | +0.139 | +0.124 | +0.123 | +0.123 | +0.315 | +0.266 |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| Loop stage L3                        | +0.966 | +0.963 | +0.953 | +0.210 | +0.876 | +0.985 | +0.183 | +0.163 | +0.163 | +0.215 | +0.209 | +0.212 |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| SRAM read capture                    | +1.021 | +1.021 | +1.020 | +0.490 | +0.711 | +0.742 | +2.148 | +2.129 | +2.130 | +2.037 | +2.324 | +2.318 |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| SRAM address and data, into the      | +0.427 | +0.415 | +0.416 | +0.437 | +0.899 | +1.082 | +4.466 | +4.446 | +4.446 | +3.973 | +4.528 | +4.593 |
| falling-edge registers               |        |        |        |        |        |        |        |        |        |        |        |        |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| SRAM address and data,               | +2.116 | +2.116 | +2.116 | +1.497 | +0.935 | +1.541 | +4.019 | +3.999 | +3.999 | +3.569 | +4.144 | +4.170 |
| falling-edge registers to the SRAM   |        |        |        |        |        |        |        |        |        |        |        |        |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| Pixel ports                          | +1.364 | +1.361 | +1.361 | +1.092 | +1.677 | +1.692 | +0.066 | +0.113 | +0.114 | +0.077 | +0.119 | +0.094 |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| Drop ports                           | +2.167 | +2.165 | +2.166 | +1.460 | +1.816 | +2.111 | +0.127 | +0.114 | +0.125 | +0.101 | +0.247 | +0.146 |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| Register port                        | +7.075 | +7.075 | +7.052 | +7.689 | +7.054 | +7.079 | +0.096 | +0.076 | +0.083 | +0.047 | +0.096 | +0.109 |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| Crossings                            | +7.509 | +7.509 | +7.496 | +6.210 | +7.260 | +7.419 | +0.162 | +0.141 | +0.142 | +0.141 | +0.152 | +0.149 |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| Recovery and removal                 | +0.982 | +0.970 | +0.971 | +0.749 | +1.246 | +0.959 | +0.287 | +0.267 | +0.278 | +0.269 | +0.311 | +0.264 |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| Recovery and removal, falling-edge   | +0.982 | +0.970 | +0.971 | +0.749 | +1.246 | +1.449 | +5.005 | +4.985 | +5.016 | +4.208 | +5.203 | +4.779 |
| bank enables                         |        |        |        |        |        |        |        |        |        |        |        |        |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| Recovery and removal, rising-edge    | +1.280 | +1.255 | +1.255 | +1.522 | +1.844 | +0.959 | +0.287 | +0.267 | +0.278 | +0.269 | +0.311 | +0.264 |
| registers                            |        |        |        |        |        |        |        |        |        |        |        |        |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| Scan chains (scan data pins)         | +0.928 | +0.927 | +0.927 | +0.784 | +1.052 | +1.193 | +0.036 | +0.042 | +0.042 | +0.079 | +0.100 | +0.074 |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| All paths                            | +0.427 | +0.415 | +0.416 | +0.210 | +0.711 | +0.742 | +0.036 | +0.042 | +0.042 | +0.047 | +0.096 | +0.074 |
+--------------------------------------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+

A's worst setup path runs from ``u_weighting.completed`` into a falling-edge
data register of bank p0_b0, and its worst hold path is a scan link between
two distance units. The grade's worst setup path is in loop stage L3.

The tree's target is 0.3 ns of pixel-clock skew over the registers, and every
clock report passes, with the same parasitics (``make clock-report`` on A, B
and C, ``make clock-report-130``, ``make clock-report-d`` and the same
report on D2). Sign-off's figure is that of the second runs on the same
layouts (``try_a`` to ``try_d2``).

+----------------+--------------+--------------+-------------------------+-------------------+
| Level          | Slow (ns)    | Fast (ns)    | SRAM clock lead at slow | Sign-off's        |
|                |              |              | (ns)                    | ``clock_skew_ns`` |
+================+==============+==============+=========================+===================+
| A              | 0.253        | 0.185        | no bound                | 0.254             |
+----------------+--------------+--------------+-------------------------+-------------------+
| B              | 0.264        | 0.185        | no bound                | 0.263             |
+----------------+--------------+--------------+-------------------------+-------------------+
| C              | 0.263        | 0.189        | no bound                | 0.263             |
+----------------+--------------+--------------+-------------------------+-------------------+
| 130 MHz grade  | 0.197        | 0.113        | 0.250 to 0.381, at      | 0.197             |
|                |              |              | least 0.2               |                   |
+----------------+--------------+--------------+-------------------------+-------------------+
| D and D1       | 0.204        | 0.105        | 0.353 to 0.459, at      | 0.204             |
|                |              |              | least 0.3               |                   |
+----------------+--------------+--------------+-------------------------+-------------------+
| D2             | 0.202        | 0.110        | 0.375 to 0.441, at      | 0.203             |
|                |              |              | least 0.3               |                   |
+----------------+--------------+--------------+-------------------------+-------------------+

Release 1.6
-----------

Release 1.6 is commit 4f1c89f. It releases derivative D from its base with
spare cells, layout ``d-4`` (DEF sha256 ce6156bc...), and adds revision D1,
``regulus_ht_d1``, D with DR30 fixed as a metal-only ECO on that base. A, B,
C and the 130 MHz grade stay as they were, byte for byte (DEF sha256
e54eca16..., 0f943ec6..., 07e316c1... and a45cb302...).

* ``d-4`` is D built again from its frozen RTL with ``d-3``'s flow and 35
  groups of spare cells inserted after scan stitching, clustered at the
  bridge, the register file's port, the line-buffer controller, the select
  and the input stage's frame and apply control, and on a 260 um grid
  (Runs, d-4). They take 1.0% of the standard-cell area, and utilization on
  the plan's basis stays 54.1% (55.4% final). Its whole run ``whole-d-5``
  ended in ``SIGNOFF PASS`` with D's die-area goal and was recorded.
* D1's RTL is D's with ``d1/rtl.patch``: a wait after each acknowledge that
  keeps a held request from being issued again until an edge sees
  ``reg_req`` low, through a pixel reset or a cfg reset (Interface, Register
  port in revision D1). Review findings DR31 to DR35 and DR36, found by the
  held-request test and the register-port proof, shaped it.
* D1's ECO (Runs, d1-1) takes six spares of one group at the bridge, hangs
  the flop on a ``cfg_clk`` leaf and in chain 0, and routes 17 nets with
  every other net held. No cell was added, removed, moved or resized, and
  eight masks change (Via1 to Metal5). Its whole run ``whole-d1-1`` ended in
  ``SIGNOFF PASS`` with the frozen check and its goals at 0, and was
  recorded.
* D1 is proved equal to its patched RTL, the patched RTL with the wait held
  clear equal to D's, and the register port proved across both resets with
  a bound on the acknowledge. The held-request slow-host groups pass on D1
  and still fail on D.
* The release run now also runs the register-port proofs across a
  pixel-reset abort on C and D and the proof of ``collision_buffer_only``.
* The README is short, and the open items moved to Open items.

+------------------+----------------+------------------------------------------------+
| Run              | Level          | Result                                         |
+==================+================+================================================+
| ``release-8``    | A              | ``SIGNOFF PASS``, every own check passed       |
+------------------+----------------+------------------------------------------------+
| ``release-8``    | B              | ``SIGNOFF PASS``, every own check passed,      |
|                  |                | proved equal to A                              |
+------------------+----------------+------------------------------------------------+
| ``release-8``    | C              | ``SIGNOFF PASS``, ``proof-c``, ``checks-c``    |
|                  |                | and the register-port proof passed             |
+------------------+----------------+------------------------------------------------+
| ``release-8``    | 130 MHz grade  | ``SIGNOFF PASS``, every own check and the      |
|                  |                | clock report passed                            |
+------------------+----------------+------------------------------------------------+
| ``release-8``    | D              | ``SIGNOFF PASS`` with the die-area goal        |
|                  |                | passing, ``proof-d``, ``checks-d``, the        |
|                  |                | register-port proof and the proof of           |
|                  |                | ``collision_buffer_only`` passed, DEF equal to |
|                  |                | ``d-4``                                        |
+------------------+----------------+------------------------------------------------+
| ``release-8``    | D1             | ``SIGNOFF PASS`` with the frozen check and its |
|                  |                | goals passing, ``proof-d1``, ``checks-d1``     |
|                  |                | with the layer comparison, the register-port   |
|                  |                | proof and the proof with the wait held clear   |
|                  |                | passed, DEF equal to ``d1-1``                  |
+------------------+----------------+------------------------------------------------+
| ``whole-d-5``    | D              | ``SIGNOFF PASS`` with the goal passing,        |
|                  |                | recorded                                       |
+------------------+----------------+------------------------------------------------+
| ``whole-d1-1``   | D1             | ``SIGNOFF PASS`` with the frozen check and the |
|                  |                | goals passing, recorded                        |
+------------------+----------------+------------------------------------------------+

Run ``release-8`` took 131 minutes from the clone, 116 of them for sign-off
and the own checks of the six levels. It ran with ``--release``, which
leaves the kit's extra DRC rules out. A and B have been signed off in every
release since 1.0, the grade since release 1.3, C since release 1.4 and D
since release 1.5.

Slack by path group and clock skew of D and D1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at slow and hold at fast by path group, in ns, with sign-off's
parasitics of ``whole-d-5`` on ``d-4`` (``make path-groups-d``) and of
``whole-d1-1`` on ``d1-1`` (``make path-groups-d1``). A's and the grade's
are those of release 1.5 below.

+------------------------------------+---------+--------+----------+---------+
| Group                              | D setup | D hold | D1 setup | D1 hold |
+====================================+=========+========+==========+=========+
| Loop stage L1                      | +0.934  | +0.221 | +0.934   | +0.221  |
+------------------------------------+---------+--------+----------+---------+
| Loop stage L2                      | +0.809  | +0.182 | +0.809   | +0.182  |
+------------------------------------+---------+--------+----------+---------+
| Loop stage L3                      | +0.821  | +0.208 | +0.821   | +0.208  |
+------------------------------------+---------+--------+----------+---------+
| SRAM read capture                  | +0.720  | +2.359 | +0.720   | +2.359  |
+------------------------------------+---------+--------+----------+---------+
| SRAM address and data, into the    | +0.681  | +4.563 | +0.680   | +4.563  |
| falling-edge registers             |         |        |          |         |
+------------------------------------+---------+--------+----------+---------+
| SRAM address and data,             | +1.299  | +4.151 | +1.300   | +4.151  |
| falling-edge registers to the SRAM |         |        |          |         |
+------------------------------------+---------+--------+----------+---------+
| Pixel ports                        | +1.382  | +0.102 | +1.382   | +0.102  |
+------------------------------------+---------+--------+----------+---------+
| Drop ports                         | +1.495  | +0.144 | +1.494   | +0.144  |
+------------------------------------+---------+--------+----------+---------+
| Register port                      | +6.957  | +0.108 | +6.952   | +0.095  |
+------------------------------------+---------+--------+----------+---------+
| Crossings                          | +7.241  | +0.116 | +7.241   | +0.115  |
+------------------------------------+---------+--------+----------+---------+
| Recovery and removal               | +0.715  | +0.226 | +0.715   | +0.236  |
+------------------------------------+---------+--------+----------+---------+
| Recovery and removal, falling-edge | +1.096  | +4.743 | +1.096   | +4.743  |
| bank enables                       |         |        |          |         |
+------------------------------------+---------+--------+----------+---------+
| Recovery and removal, rising-edge  | +0.715  | +0.226 | +0.715   | +0.236  |
| registers                          |         |        |          |         |
+------------------------------------+---------+--------+----------+---------+
| Scan chains (scan data pins)       | +0.981  | +0.082 | +0.980   | +0.082  |
+------------------------------------+---------+--------+----------+---------+
| All paths                          | +0.681  | +0.082 | +0.680   | +0.082  |
+------------------------------------+---------+--------+----------+---------+

``pix_clk`` skew is 0.193 ns at slow and 0.111 ns at fast on ``d-4``, and
each SRAM clock pin leads its capture registers by 0.376 to 0.399 ns at
slow (``make clock-report-d``). D1 keeps D's tree but for the one stitched
spare flop on a ``cfg_clk`` leaf, and ``make checks-d1`` passes the same
clock report on D1.

Release 1.5
-----------

Release 1.5 is commit 7e5e45a. It releases derivative D from its release
layout ``d-3``, with its outline of 3,553.20 x 888.30 um (3,156,307.56 um2)
locked as its die-area goal, and leaves A, B, C and the 130 MHz grade as
they were, byte for byte (DEF sha256 e54eca16..., 0f943ec6..., 07e316c1...
and a45cb302...). D's RTL is C's with ``d/rtl.patch`` on the line buffer and
the bank wrapper, built from synthesis into its own 4:1 outline at 53%
under B's limits.

* ``d-3`` is the placement of the first pass ``d-1``, which measured the
  larger margin in every group that limits D (DR28, as measured), rebuilt
  from the committed files with the grid's TopMetal1 straps moved clear of
  the Metal5 ends, so no strap overlap is left without a via (Runs, d-3).
* D's whole run ``whole-d-4`` ended in ``SIGNOFF PASS`` with the goal
  passing and recorded its figures.
* The register port's tag across a pixel-reset abort is settled by proof in
  C and D. That proof found DR30, which stays open (Open items).

+------------------+----------------+------------------------------------------------+
| Run              | Level          | Result                                         |
+==================+================+================================================+
| ``release-7``    | A              | ``SIGNOFF PASS``, every own check passed       |
+------------------+----------------+------------------------------------------------+
| ``release-7``    | B              | ``SIGNOFF PASS``, every own check passed,      |
|                  |                | proved equal to A                              |
+------------------+----------------+------------------------------------------------+
| ``release-7``    | C              | ``SIGNOFF PASS``, ``proof-c`` and ``checks-c`` |
|                  |                | passed                                         |
+------------------+----------------+------------------------------------------------+
| ``release-7``    | 130 MHz grade  | ``SIGNOFF PASS``, every own check and the      |
|                  |                | clock report passed                            |
+------------------+----------------+------------------------------------------------+
| ``release-7``    | D              | ``SIGNOFF PASS`` with the die-area goal        |
|                  |                | passing, ``proof-d`` and ``checks-d`` passed,  |
|                  |                | DEF equal to ``d-3``                           |
+------------------+----------------+------------------------------------------------+
| ``whole-d-4``    | D              | ``SIGNOFF PASS`` with the goal passing,        |
|                  |                | recorded                                       |
+------------------+----------------+------------------------------------------------+

Run ``release-7`` took 73 minutes from the clone, 60 of them for sign-off and
the own checks of the five levels. It ran with ``--release``, which leaves
the kit's extra DRC rules out. A and B have been
signed off in every release since 1.0 (``release-2`` to ``release-6``), the
grade since release 1.3 and C since release 1.4. Later commits add only
records, documents and the targets and the proof of D's own mutant
``collision_buffer_only``, now proved equivalent.

Slack by path group
~~~~~~~~~~~~~~~~~~~

Setup at slow and hold at fast by path group, in ns, with sign-off's
parasitics: A on ``rebuild-2`` (``make path-groups``), the grade on
``g130-route-8`` (``make path-groups-130``) and D on ``d-3`` with the
parasitics of ``whole-d-4`` (``make path-groups-d``). The plan names A's
worst path of each group (Sizes and margins) and D's (Derivative D), and
Runs (grade-130) the grade's.

+------------------------------------+---------+--------+-------------+------------+---------+--------+
| Group                              | A setup | A hold | Grade setup | Grade hold | D setup | D hold |
+====================================+=========+========+=============+============+=========+========+
| Loop stage L1                      | +1.367  | +0.136 | +0.721      | +0.195     | +1.038  | +0.191 |
+------------------------------------+---------+--------+-------------+------------+---------+--------+
| Loop stage L2                      | +1.255  | +0.148 | +0.511      | +0.189     | +0.826  | +0.143 |
+------------------------------------+---------+--------+-------------+------------+---------+--------+
| Loop stage L3                      | +1.056  | +0.237 | +0.460      | +0.209     | +0.874  | +0.211 |
+------------------------------------+---------+--------+-------------+------------+---------+--------+
| SRAM read capture                  | +1.163  | +2.079 | +0.513      | +2.076     | +0.806  | +2.335 |
+------------------------------------+---------+--------+-------------+------------+---------+--------+
| SRAM address and data, into the    | +0.489  | +4.492 | +0.552      | +4.031     | +0.991  | +4.544 |
| falling-edge registers (half       |         |        |             |            |         |        |
| cycle)                             |         |        |             |            |         |        |
+------------------------------------+---------+--------+-------------+------------+---------+--------+
| Falling-edge registers to the SRAM | +1.467  | +4.070 | +1.919      | +3.545     | +1.502  | +4.153 |
| (half cycle)                       |         |        |             |            |         |        |
+------------------------------------+---------+--------+-------------+------------+---------+--------+
| Pixel ports                        | +1.552  | +0.111 | +0.761      | +0.085     | +1.506  | +0.086 |
+------------------------------------+---------+--------+-------------+------------+---------+--------+
| Drop ports                         | +2.313  | +0.149 | +1.496      | +0.096     | +1.495  | +0.135 |
+------------------------------------+---------+--------+-------------+------------+---------+--------+
| Register port                      | +7.616  | +0.090 | +7.276      | +0.054     | +6.988  | +0.112 |
+------------------------------------+---------+--------+-------------+------------+---------+--------+
| Crossings                          | +7.347  | +0.127 | +6.288      | +0.093     | +7.202  | +0.140 |
+------------------------------------+---------+--------+-------------+------------+---------+--------+
| Recovery and removal               | +0.756  | +0.316 | +0.967      | +0.290     | +0.746  | +0.228 |
+------------------------------------+---------+--------+-------------+------------+---------+--------+
| Recovery into the falling-edge     |         |        | +0.967      | +4.194     | +1.244  | +4.732 |
| bank enables (half cycle)          |         |        |             |            |         |        |
+------------------------------------+---------+--------+-------------+------------+---------+--------+
| Recovery into every other register |         |        | +1.192      | +0.290     | +0.746  | +0.228 |
+------------------------------------+---------+--------+-------------+------------+---------+--------+
| Scan data pins                     | +1.001  | +0.063 | +0.806      | +0.074     | +1.076  | +0.087 |
+------------------------------------+---------+--------+-------------+------------+---------+--------+

C's setup and hold by path group are those of B within 7 ps, but for the
register port's hold (+0.052 ns) and the removal into the bridge's new
registers (+0.269 ns), Runs (eco-c).

D's SRAM read capture keeps +0.806 ns with each SRAM clock pin 0.443 to
0.462 ns ahead of its capture registers at slow, and the half-cycle bank
inputs +0.991 ns, so neither of the plan's fallbacks was taken. Its worst
setup path is a recovery check into a distance unit.

Clock skew
~~~~~~~~~~

The tree's target is 0.3 ns of pixel-clock skew over the registers.

+----------------+------------------+--------------+--------------+------------------------+
| Level          | Layout           | Slow (ns)    | Fast (ns)    | Report                 |
+================+==================+==============+==============+========================+
| A              | ``rebuild-2``    | 0.277        | 0.156        | ``make clock-report``  |
+----------------+------------------+--------------+--------------+------------------------+
| 130 MHz grade  | ``g130-route-8`` | 0.206        | 0.124        | ``make                 |
|                |                  |              |              | clock-report-130``     |
+----------------+------------------+--------------+--------------+------------------------+
| D              | ``d-3``          | 0.209        | 0.125        | ``make                 |
|                |                  |              |              | clock-report-d``       |
+----------------+------------------+--------------+--------------+------------------------+

In the grade every SRAM clock pin is at least 0.277 ns ahead of its capture
registers against the plan's 0.2 ns. C's clock insertion and skew are B's
but for ``cfg_clk``'s skew (0.015 ns at slow against 0.009 ns), Runs
(eco-c). The notes of releases 1.0 and 1.2 give the insertion delays.

Release 1.4
-----------

Release 1.4 is commit 9962884. It adds revision C, a functional ECO on B's
routed database that makes every register access exactly once through a cfg
reset (DR18 closed for C), and leaves A, B and the 130 MHz grade as they
were, byte for byte (DEF sha256 e54eca16..., 0f943ec6... and a45cb302...).
C's RTL is the released RTL with ``eco/c/rtl.patch``, whose mechanism and
review are in the plan (Revision C) and the design review (DR19 to DR26).
The ECO added 23 cells and resized one, moved none, and kept B's macros,
pins, placement, grid and clock tree but for seven new sinks (Runs, eco-c).
``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of 9962884 signed
off A, B, C and the grade, each with ``SIGNOFF PASS``, and passed every own
check, in 48 minutes from the clone (Runs, release-6). CI on a clean clone
of 86a51c2, just before it, passed 27 of 27 steps in 866 s. Later commits
added only records, documents and C's own bench and mutant targets.

Release 1.3
-----------

Release 1.3 is commit af719cd. It signs off the 130 MHz grade and leaves A
and B as they were (DEF sha256 e54eca16... and 0f943ec6..., byte for byte).
The RTL is unchanged.

* The bench places every reset change at least 10 ps clear of both edges of
  both clocks at any ``pix_clk`` period. Release 1.2's placement had put one
  ``short_reset`` pixel reset on a rising ``pix_clk`` edge at 7.692 ns. Each
  run keeps its sweep and prints how many placements moved (Runs,
  bench-placement). A twelfth run takes the cfg reset to its 5 ns minimum,
  alone and in mid-traffic, with an access in the first cycle after it.
* A checker bound into the RTL counts the pixel side's makings of every
  host access against the interface in every bench run at both periods
  (``make access-checks``). It found DR18: a host that holds ``reg_req``
  through a cfg reset gets its access made twice. The RTL is frozen, so this
  is a listed miss with a workaround in the integration notes.
* The grade's clock tree is built with the loop cluster's fence lifted.
  Pixel-clock skew fell from 0.340 to 0.206 ns at slow, and every SRAM clock
  pin leads its capture registers by 0.277 ns or more.
* ``scan_en`` and ``test_mode`` get designed buffer trees, sized on global
  routes with a margin of 36%. Their worst edge fell from 0.995 to 0.325 ns,
  and the block's worst edge is 0.836 ns.
* The L3 loss of release 1.2 (+0.349 to +0.164 ns) was run-to-run variation
  that the test-port margin set off (Runs, grade-130). The grade's setup is
  now +0.460 ns.

+------------------+----------------+------------------------------------------------+
| Run              | Level          | Result                                         |
+==================+================+================================================+
| ``release-5``    | A              | ``SIGNOFF PASS``, every own check passed       |
+------------------+----------------+------------------------------------------------+
| ``release-5``    | B              | ``SIGNOFF PASS``, every own check passed,      |
|                  |                | proved equal to A                              |
+------------------+----------------+------------------------------------------------+
| ``release-5``    | 130 MHz grade  | ``SIGNOFF PASS``, every own check and the      |
|                  |                | clock report passed                            |
+------------------+----------------+------------------------------------------------+
| ``g130-whole-2`` | 130 MHz grade  | ``SIGNOFF PASS`` with the kit's extra DRC      |
|                  |                | rules, recorded                                |
+------------------+----------------+------------------------------------------------+
| CI on a clean    | all three      | 22 of 22 steps in 935 s                        |
| clone of af719cd |                |                                                |
+------------------+----------------+------------------------------------------------+

Run ``release-5`` took 44 minutes from the clone. The grade's figures are in
the README and in Runs (grade-130, Release 1.3 layout).

Release 1.2
-----------

Release 1.2 is commit 00ac660. It adds the 130 MHz grade and leaves A and B
as they were. The flow's new steps are settings that A's configuration leaves
off, and A and B rebuild to the same DEFs byte for byte (e54eca16...,
0f943ec6...). The grade is A's RTL with ``pix_clk`` at 7.692 ns, built from
synthesis into A's outline, macros, pins and grid under B's limits. It has its
own constraints, settings, sign-off configuration, own checks and hand-off
views (``make gds-130``, ``make handoff-130``).

For the grade we closed:

* its own design file, constraints by mode, settings and sign-off
  configuration
* A's outline, macros, pins and grid, shown by the floorplan comparison and
  by sign-off's frozen check
* timing in both modes at every corner, with setup +0.164 ns and hold
  +0.047 ns at 60 ps
* the reset split by endpoint edge, with a branch of its own for the
  falling-edge bank enables (DR15)
* the bank inputs, closed without the RTL fallback (DR16)
* IR drop of 0.19% with the chip's stated feed (DR17)
* its final netlist proved equal to the RTL, its own checks, its hand-off
  views and its section of the integration notes

+------------------+----------------+------------------------------------------------+
| Run              | Level          | Result                                         |
+==================+================+================================================+
| ``release-4``    | A              | ``SIGNOFF PASS``, every own check passed       |
+------------------+----------------+------------------------------------------------+
| ``release-4``    | B              | ``SIGNOFF PASS``, every own check passed,      |
|                  |                | proved equal to A                              |
+------------------+----------------+------------------------------------------------+
| ``release-4``    | 130 MHz grade  | ``SIGNOFF FAIL`` on bench, coverage, mutants   |
|                  |                | and gate-level simulation, every other check   |
|                  |                | and every own check passed                     |
+------------------+----------------+------------------------------------------------+
| ``g130-whole-1`` | 130 MHz grade  | ``SIGNOFF OPEN`` on the same four items, with  |
|                  |                | the kit's extra DRC rules                      |
+------------------+----------------+------------------------------------------------+
| CI on a clean    | all three      | 22 of 22 steps in 838 s                        |
| clone of 00ac660 |                |                                                |
+------------------+----------------+------------------------------------------------+

Run ``release-4`` took 42 minutes from the clone. The release bars allow
nothing open. The locked bench's ``short_reset`` run fails at 7.692 ns on its
own stimulus guard, and coverage, mutants and gate-level simulation rerun it,
so the grade ended in ``SIGNOFF FAIL`` although every other check passed. Its
whole run without the release bars (``g130-whole-1``) ended in ``SIGNOFF
OPEN`` on those four items alone. Release 1.2 therefore delivers the grade as
not signed off, and the make target ends with ``Not passed: sign-off-130``.

The grade's pixel-clock skew over the registers is 0.340 ns at slow and
0.202 ns at fast (``make clock-report-130``), with 0.203 ns on the loop's
paths at slow, and sign-off's ``clock_skew_ns`` reads 0.386 ns. Mean
insertion delay is 2.65 ns (slow) and 1.09 ns (fast) for ``pix_clk`` and
2.66 and 1.12 ns for ``cfg_clk``. The SRAM clock pins arrive 0.27 ns ahead of
the registers at slow. The grade's worst hold path is the register port's
input ``reg_req``.

Release 1.1
-----------

Release 1.1 is commit 4ae3c7b. It leaves the RTL, the constraints and both
layouts of release 1.0 as they were (A's DEF sha256 e54eca16..., B's
0f943ec6...), and changes the bench, the interface and the ECO's own check:

* The ``reset_race`` miss of release 1.0 was the bench's. The bench set no
  time precision, so the project's simulator ran it at its default of 1 ns.
  There the pixel reset fell on a ``cfg_clk`` edge in 12 of 240 iterations,
  and the bench counted that edge on the other side of the fall from the
  design. The design was not at fault. The bench now sets 1 ps, fails any
  reset that changes on a clock edge, and passes every run in the project's
  simulator and in Verilator with the same lines (``make bench-sims``). The
  verification notes (The reset race in two simulators) and Runs
  (reset-race) give the detail.
* The new bench run ``short_reset`` sweeps pixel resets of 5 ns and of one,
  two and three ``cfg_clk`` cycles over a write, a read and an ``APPLY``.
  Every outcome matches the interface, which now states the 5 ns minimum
  pulse and what a host's driver must do after a pixel reset. No design
  fault was found, so there is no C stepping.
* The ECO's last step judges B on sign-off's extraction at every corner and
  stops on any miss (Runs, eco-b, eco-check-1).

+------------------+----------------+------------------------------------------------+
| Run              | Level          | Result                                         |
+==================+================+================================================+
| ``release-3``    | A              | ``SIGNOFF PASS``, every own check passed, DEF  |
|                  |                | equal to ``rebuild-2``                         |
+------------------+----------------+------------------------------------------------+
| ``release-3``    | B              | ``SIGNOFF PASS``, every own check passed, DEF  |
|                  |                | equal to ``eco-b-3``                           |
+------------------+----------------+------------------------------------------------+

Run ``release-3`` rebuilt both layouts byte for byte and took 34 minutes from
the clone, 27 of them for sign-off and the checks. The layouts are those of
``release-2``, and so are the figures, which ``release-3`` repeated.

Release 1.0
-----------

Release 1.0 is the design at commit 88498e2. Later commits add only run
records and documents, which the build does not read. For each revision it
delivers the GDS, abstract LEF, Liberty at slow, typical and fast, netlist,
SPEF for each corner and SDC for both modes (``make handoff``, ``make
handoff-b``), together with the ECO stage (``eco/``), the equivalence and
timing reports and the run records in ``runs/``.

We closed:

* the specification, the interface and the review table, with the bit-exact
  model and its vectors
* the full RTL at ``N_COMB`` = 10, frozen at commit 3fe500e, and the
  self-checking testbench, with assertions on the retimed select's quiet
  period (R2)
* constraints for ``func`` and ``shift``, for A and for B, in which every
  timing exception has its reason and none covers a path inside one clock
  (Runs, exceptions)
* the flow from synthesis to GDS, with a clock tree balanced over its gated
  branches, and the B ECO as a make stage on A's database
* the project's own checks on both revisions: scan shift through all four
  chains, unknown outputs after reset, hold-buffer share, B readiness on A
  and B's limits on B, utilization, the power sources, and the comparison of
  B's macros, registers and grid with A's
* the proof of B against A, with mutant survivors 94 and 109 proved
  unobservable and 22, 29 and 95 caught by the bench (Runs, mutants)
* the hand-off views of both revisions and the integration notes

+------------------+----------------+------------------------------------------------+
| Run              | Level          | Result                                         |
+==================+================+================================================+
| ``release-2``    | A              | ``SIGNOFF PASS``, every own check passed       |
+------------------+----------------+------------------------------------------------+
| ``release-2``    | B              | ``SIGNOFF PASS``, every own check passed,      |
|                  |                | proved equal to A                              |
+------------------+----------------+------------------------------------------------+
| ``record-a``,    | A, B           | figures of the ``record`` check written on the |
| ``record-b``     |                | same layouts                                   |
+------------------+----------------+------------------------------------------------+
| ``whole-a``      | A              | ``SIGNOFF PASS`` with the kit's extra DRC      |
|                  |                | rules, 36 minutes                              |
+------------------+----------------+------------------------------------------------+
| ``whole-b``      | B              | ``SIGNOFF PASS`` with the kit's extra DRC      |
|                  |                | rules, 38 minutes                              |
+------------------+----------------+------------------------------------------------+

Run ``release-2`` rebuilt A from the RTL and B by the ECO on A's database,
ran the whole sign-off of both under the release bars and the project's own
checks on both, and proved B equal to A. It took 28 minutes from the clone,
23 of them for sign-off and the checks. Sign-off takes no ``--record``
together with ``--release``, so the figures of the ``record`` check were
written beforehand by runs of their own on the same layouts (``record-a``,
``record-b``). At a release of over 10,000 cells sign-off leaves the kit's
extra DRC rules out. The whole runs ``whole-a`` and ``whole-b``, with
``--record``, add them.

The sign-off command's own bars are not the specification's targets. In
``release-2`` both revisions met them as follows:

+--------------------+--------------------+------------------+------------------+----------------+
| Bar                | Limit              | A                | B                | Run            |
+====================+====================+==================+==================+================+
| Clock slew at the  | 150 ps             | 121.4 ps         | 121.4 ps         | ``release-2``  |
| typical corner     |                    |                  |                  |                |
+--------------------+--------------------+------------------+------------------+----------------+
| Port-register      | 3% of the period   | 0.103 ns         | 0.103 ns         | ``release-2``  |
| skew, pix_clk      | or 500 ps (with    |                  |                  |                |
|                    | macros)            |                  |                  |                |
+--------------------+--------------------+------------------+------------------+----------------+
| DRC, LVS, antennas | no marker, no      | 0 markers, 0     | 0 markers, 0     | ``release-2``  |
|                    | fault              | faults, 0 nets   | faults, 0 nets   |                |
+--------------------+--------------------+------------------+------------------+----------------+
| Line and branch    | 90%                | 100% and 100%    | same bench       | ``release-2``  |
| coverage           |                    |                  |                  |                |
+--------------------+--------------------+------------------+------------------+----------------+
| Mutants caught     | the command's bars | 100%, control    | 100%, 90%        | ``release-2``  |
|                    |                    | logic 90% (18 of |                  |                |
|                    |                    | 20)              |                  |                |
+--------------------+--------------------+------------------+------------------+----------------+

Pixel-clock skew over the registers in A is 0.277 ns at slow and 0.156 ns at
fast against the tree's target of 0.3 ns (``make clock-report`` on
``rebuild-2``), and sign-off's ``clock_skew_ns`` reads 0.279 ns. Mean
insertion delay is 2.72 ns (slow) and 1.12 ns (fast) for ``pix_clk`` and 2.60
and 1.10 ns for ``cfg_clk``.

A's worst hold path is a scan step (``g_unit[2]`` ``candidate[2]`` to
``u_input_stage.base_sof``). The library's checks at the scan data pin carry
no condition, so the timer checks it in ``func`` too, where it carries
nothing.

The bench run ``reset_race`` failed in the project's simulator and passed in
Verilator under sign-off. Release 1.1 traced the miss to the bench.
