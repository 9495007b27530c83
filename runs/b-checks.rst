Checks of B against A
=====================

The B stepping is A's routed database after the hold and transition ECO, so
its netlist must equal A's, its macros, registers and grid must stand where
A has them, and our own checks must pass on it as they do on A. Three make
targets cover this beside ``make checks`` on A:

+--------------------+---------------------------------------------------------+--------------------------------+
| Target             | What it does                                            | Fails when                     |
+====================+=========================================================+================================+
| ``equiv-b``        | Proves B's final netlist equal to A's final netlist     | the checker's exit status is   |
|                    | with the equivalence checker, from both resets held for | not 0 (a difference, no answer |
|                    | two cycles, with ``scan_en`` held low, both clocks      | within the budget, or an input |
|                    | listed and registers matched by behaviour, as A's own   | refused)                       |
|                    | proof against the RTL does. ``scan_out`` stays          |                                |
|                    | compared, since both netlists drive it. The SRAMs are   |                                |
|                    | compared at their pins.                                 |                                |
+--------------------+---------------------------------------------------------+--------------------------------+
| ``frozen-compare`` | Compares A's and B's final DEFs: every macro's master,  | any difference, or an input    |
|                    | place and orientation, every flip-flop, latch and clock | that is missing, empty, cut    |
|                    | gate (known by its Liberty function) with its master,   | short or has no macros,        |
|                    | place and orientation, and every special-net wire and   | flip-flops or grid             |
|                    | via on Metal5 and TopMetal1.                            |                                |
+--------------------+---------------------------------------------------------+--------------------------------+
| ``checks-b``       | Runs ``scan-sim``, ``xcheck``, ``hold-share``,          | any of them fails; all run     |
|                    | ``utilization``, ``power-check`` and ``frozen-compare`` | even when one fails            |
|                    | on B, and ``b-limits`` in place of ``b-readiness``.     |                                |
+--------------------+---------------------------------------------------------+--------------------------------+
| ``b-limits``       | The readiness timing run under B's constraints (60 ps   | any endpoint or net counted    |
|                    | of hold uncertainty), counting every hold endpoint      |                                |
|                    | below zero slack at slow and fast in both modes and     |                                |
|                    | every net above 1.0 ns at slow.                         |                                |
+--------------------+---------------------------------------------------------+--------------------------------+

Sign-off's ``[frozen]`` table holds B's logic, clock tree, pins and TopMetal1
to A's. It can't keep placement or Metal5 whole, because the ECO moves cells
and routes on Metal5, and that is why ``frozen-compare`` exists. B has no
scan stitching or global placement of its own, so ``checks-b`` takes the
chain lengths from A's stitching log and the plan's utilization basis from
A's global placement. ``xcheck`` runs on the RTL for A and on B's final
netlist for B, because the two revisions share their RTL. ``b-limits``
reuses the readiness scripts with a limit of no cells, so its
``readiness_eco_cells`` figure is the number of B's misses.

The commands were::

  make checks
  make equiv-b
  make frozen-compare
  make checks-b

On ``rebuild-2`` and ``eco-b-3`` they ran with their output folders under
``build/h8`` and with the stages held back, so that make rebuilt nothing::

  O="-o build/synth/regulus_ht.v -o build/flow/6_final.odb -o build/flow_b/6_final.odb"
  make checks $O CHECKS_DIR=build/h8/checks_a
  make equiv-b $O EQUIV_B_DIR=build/h8/equiv_b
  make checks-b $O CHECKS_DIR=build/h8/checks B_CHECKS_DIR=build/h8/checks_b

Layouts
-------

Every figure below comes from one of these builds. The first three were
checked while the B scripts in ``eco/`` were not committed yet. ``rebuild-2``
is the flow of commit 72ccaa4 with the balanced clock tree (Runs,
clock-skew), and ``eco-b-3`` the ECO of that commit on it (Runs, eco-b).
``eco-b-3`` is the delivered B.

+------------+----------------------------------------+------------------------------------+
| Name       | Layout                                 | MD5 of ``6_final.def``, ``.v``     |
+============+========================================+====================================+
| A          | ``build/flow``, written at 15:59, with | ``53980080...``, ``0256dd6a...``   |
|            | the figures of ``rebuild-1`` (now in   |                                    |
|            | ``build/flow_clock0``)                 |                                    |
+------------+----------------------------------------+------------------------------------+
| B, first   | ``build/flow_b``, written at 16:21     | ``deced168...``, ``ebc571c3...``   |
| (eco-b-1)  |                                        |                                    |
+------------+----------------------------------------+------------------------------------+
| B, second  | ``build/flow_b``, written at 16:47,    | ``74c33b6c...``, ``e56b2718...``   |
| (eco-b-2)  | checked from a copy, and rebuilt the   |                                    |
|            | same byte for byte at 17:04            |                                    |
+------------+----------------------------------------+------------------------------------+
| rebuild-2  | ``build/flow``, written at 17:51       | ``dbb4672f...``, ``3f95c2a2...``   |
+------------+----------------------------------------+------------------------------------+
| eco-b-3    | ``build/flow_b``, written at 18:08     | ``f9642732...``, ``171f4ff8...``   |
+------------+----------------------------------------+------------------------------------+

Results on rebuild-2 and eco-b-3
--------------------------------

All targets passed on ``eco-b-3``, and all of ``make checks`` on
``rebuild-2``.

+--------------------+-----------------------------------------+-----------------------------------------+
| Target             | A (``rebuild-2``)                       | B (``eco-b-3``)                         |
+====================+=========================================+=========================================+
| ``equiv-b``        | (golden)                                | equivalent, 28,110 points and 54        |
|                    |                                         | outputs, 5,177 registers each side,     |
|                    |                                         | 9 boxes at their pins, 1 s              |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``frozen-compare`` | (start)                                 | 8 macros, 5,177 registers (5,126        |
|                    |                                         | flip-flops, 50 clock gates, 1 latch)    |
|                    |                                         | and 40,206 grid shapes unchanged, 6 s   |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``scan-sim``       | 4 chains of 1,282, 1,282, 1,282 and     | the same, 0 bits wrong                  |
|                    | 1,280 flops, 0 bits wrong               |                                         |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``xcheck``         | 6 control outputs known (RTL)           | 6 control outputs known (final netlist) |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``hold-share``     | 0.05%: 45 cells, 326.6 of 679,968.2 um2 | 0.20%: 184 cells, 1,342.7 of 681,524.9  |
|                    |                                         | um2                                     |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``b-readiness``    | 0 hold endpoints, 31 nets between 1.0   | (replaced by ``b-limits``)              |
|                    | and 1.5 ns, estimate 31 cells, with the |                                         |
|                    | flow's parasitics and with sign-off's   |                                         |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``b-limits``       | fails: 0 hold endpoints, 31 nets above  | 0 hold endpoints below zero, 0 nets     |
|                    | 1.0 ns (sign-off's parasitics)          | above 1.0 ns, with the ECO's parasitics |
|                    |                                         | and with those of ``b-quick-2``         |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``utilization``    | 53.6% on the plan's basis, 54.7% final  | 53.6% on A's basis, 54.7% final         |
|                    | (679,968 um2 of cells, 6.1% over the    | (681,525 um2, 6.3% over the basis)      |
|                    | basis)                                  |                                         |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``power-check``    | 891 sources match                       | 891 sources match the B configuration   |
+--------------------+-----------------------------------------+-----------------------------------------+
| time               | ``make checks`` 1 min 56 s              | ``make checks-b`` 1 min 56 s            |
+--------------------+-----------------------------------------+-----------------------------------------+

Sign-off's parasitics of ``rebuild-2`` are those in ``build/eco/a_signoff``
(``READINESS_PARASITICS`` set to its slow and fast SPEF files), and those of
``eco-b-3`` come from ``b-quick-2``. ``checks-b`` itself times B with the
parasitics that the ECO writes beside the DEF, which the readiness scripts
take before a sign-off folder. The runs with sign-off's parasitics were made
by hand with ``READINESS_PARASITICS``.

The hold-buffer share fell on both revisions. The balanced clock tree of
``rebuild-2`` left A's own hold repair 45 cells where ``rebuild-1`` needed
160, and ``eco-b-3`` added 139 hold buffers on top of them (``eco-b-2``:
133 on top of 160). The ECO's final step reports the same B share (1,343 um2
of 681,519 um2, 0.20%), and sign-off's cell areas in ``record-a`` and
``record-b`` (679,968 and 681,525 um2) equal those of ``hold-share``.

The proof now compares one more box pin than on ``rebuild-1``: ``rebuild-2``
has one antenna diode (``ANTENNA_1``, ``sg13g2_antennanp``), which has no
function and is compared at its pin beside the 8 SRAMs. The proof also drops
one instance of A that B does not have, the decap ``FILLER_ANT_1`` beside
that diode, which the ECO's refill leaves out (Runs, eco-b).

From the runs on ``eco-b-3``::

  Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0;
    the run starts from a reset ...: pix_rst_n=0, cfg_rst_n=0, all at once; ...
    boxes, compared at their pins alone: 9; instances dropped: 1 in the golden, 0 in the candidate
  registers: 5177 in start (50 clock gates, 5126 flip-flops, 1 latch), 5177 in final,
    0 moved, resized, removed or added
  hold cells: 184, 1342.7 um2 of 681524.9 um2 standard-cell area
  regulus_ht_b_func: hold endpoints below 0 ps, 0 at slow and 0 at fast; nets between 1.0 and 100.0 ns, 0

and on ``rebuild-2``::

  hold cells: 45, 326.6 um2 of 679968.2 um2 standard-cell area
  regulus_ht_func: hold endpoints below 20 ps, 0 at slow and 0 at fast; nets between 1.0 and 1.5 ns, 31
  FIGURE readiness_eco_cells 31
  regulus_ht_b_func: hold endpoints below 0 ps, 0 at slow and 0 at fast; nets between 1.0 and 100.0 ns, 31
  FAIL estimated B ECO of 31 cells exceeds 0

Results on rebuild-1, eco-b-1 and eco-b-2
-----------------------------------------

All targets passed on both B builds. The table gives the second B.

+--------------------+-----------------------------------------+-----------------------------------------+
| Target             | A                                       | B (second build)                        |
+====================+=========================================+=========================================+
| ``equiv-b``        | (golden)                                | equivalent, 28,109 points and 54        |
|                    |                                         | outputs, 5,177 registers each side,     |
|                    |                                         | 8 SRAMs at their pins, 1 s              |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``frozen-compare`` | (start)                                 | 8 macros, 5,177 registers (5,126        |
|                    |                                         | flip-flops, 50 clock gates, 1 latch)    |
|                    |                                         | and 40,206 grid shapes unchanged, 7 s   |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``scan-sim``       | 4 chains of 1,282, 1,282, 1,282 and     | the same, 0 bits wrong                  |
|                    | 1,280 flops, 0 bits wrong               |                                         |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``xcheck``         | 6 control outputs known (RTL)           | 6 control outputs known (final netlist) |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``hold-share``     | 0.23%: 160 cells, 1,591.2 of 680,639.5  | 0.38%: 293 cells, 2,563.7 of 682,189.0  |
|                    | um2                                     | um2                                     |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``b-readiness``    | 0 hold endpoints, 20 nets between 1.0   | (replaced by ``b-limits``)              |
|                    | and 1.5 ns, estimate 20 cells           |                                         |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``b-limits``       | fails: 0 hold endpoints, 20 nets above  | 0 hold endpoints below zero, 0 nets     |
|                    | 1.0 ns (A is not built to B's limits)   | above 1.0 ns                            |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``utilization``    | 53.6% on the plan's basis, 54.7% final  | 53.6% on A's basis, 54.7% final         |
|                    | (680,640 um2 of cells)                  | (682,189 um2, 6.4% over the basis)      |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``power-check``    | 891 sources match                       | 891 sources match the B configuration   |
+--------------------+-----------------------------------------+-----------------------------------------+
| time               | ``make checks`` 2 min 7 s               | ``make checks-b`` 2 min 37 s            |
+--------------------+-----------------------------------------+-----------------------------------------+

The hold-buffer share stays far under the specification's 8% in both
revisions. The ECO's own final step reports the same B share (2,564 um2 of
682,189 um2, 0.38%). The first B build passed the same targets with
fewer ECO cells: its hold share was 0.23% (161 cells, 1,598.5 um2 of
681,223.7 um2), and its final utilization 54.7% (681,224 um2 of cells).

From the runs on the second B::

  Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0;
    the run starts from a reset ...: pix_rst_n=0, cfg_rst_n=0, all at once; ...
    boxes, compared at their pins alone: 8
  grid on Metal5, TopMetal1: 40206 shapes in start (7139 Metal5 wires, 99 TopMetal1 wires,
    32968 vias), 40206 in final, 0 missing, 0 new
  hold cells: 293, 2563.7 um2 of 682189.0 um2 standard-cell area
  regulus_ht_b_func: hold endpoints below 0 ps, 0 at slow and 0 at fast; nets between 1.0 and 100.0 ns, 0

``make checks`` on A gave exactly the figures of the record "Checks of our
own on the placed and routed layouts", so the new targets leave it as it was.

Proof time
----------

The proof of B is fast because B keeps every register name of A, and the
checker pairs them before it compares the logic between them. A real
difference takes far longer, because the checker must first show that no
other pairing of registers explains it.

+----------------------------------------+-----------------------+-----------+
| Candidate against A's final netlist    | Verdict               | Wall time |
+========================================+=======================+===========+
| B, first and second build              | equivalent (exit 0)   | 1 s       |
+----------------------------------------+-----------------------+-----------+
| ``eco-b-3`` against ``rebuild-2``      | equivalent (exit 0)   | 1 s       |
+----------------------------------------+-----------------------+-----------+
| A with one added buffer                | equivalent (exit 0)   | 1 s       |
+----------------------------------------+-----------------------+-----------+
| A with that buffer, a delay cell before| equivalent (exit 0)   | 1 s       |
| one flop's D pin and one NAND2 resized |                       |           |
+----------------------------------------+-----------------------+-----------+
| A with one NAND2 turned into a NOR2    | not equivalent        | 1,015 s   |
|                                        | (exit 1)              |           |
+----------------------------------------+-----------------------+-----------+

The proofs ran on 4 threads under the 1,800 s budget of A's own proof. A
difference that the checker cannot settle within it ends with exit 2, which
also fails the target.

Bad inputs
----------

Each new check was run on inputs made to fail, in ``build/``, and failed as
expected. The netlists are A's final netlist with the edits named, and the
DEFs are A's final DEF with one line changed.

+--------------------+------------------------------------------------+-----------------------------------------------+
| Target             | Bad input                                      | Outcome                                       |
+====================+================================================+===============================================+
| ``equiv-b``        | ``g_unit[0].u_distance_unit._2043_`` changed   | NOT-EQUIVALENT, exit 1, first difference at   |
|                    | from ``sg13g2_nand2_1`` to ``sg13g2_nor2_1``   | ``u_bank_p0_b0.u_sram.A_DIN[50]``, the        |
|                    |                                                | changed gate named first among the suspects   |
+--------------------+------------------------------------------------+-----------------------------------------------+
| ``equiv-b``        | empty netlist; missing netlist                 | REJECTED, exit 3; ``cp`` fails, exit 1        |
+--------------------+------------------------------------------------+-----------------------------------------------+
| ``frozen-compare`` | SRAM ``u_bank_p0_b1`` moved 0.48 um east;      | "1 macros differ", exit 1, each               |
|                    | SRAM ``u_bank_p0_b0`` turned from N to FN      |                                               |
+--------------------+------------------------------------------------+-----------------------------------------------+
| ``frozen-compare`` | flop ``g_unit[0].u_distance_unit.candidate[0]``| "1 registers differ", exit 1, each            |
|                    | moved one site east; the same flop resized to  |                                               |
|                    | ``sg13g2_sdfrbpq_2``                           |                                               |
+--------------------+------------------------------------------------+-----------------------------------------------+
| ``frozen-compare`` | one VDD Metal5 strap 4.8 um shorter; one VDD   | "the grid differs in 2 shapes" (one missing,  |
|                    | TopMetal1 strap 6.0 um wide instead of 5.0 um  | one new), exit 1, each                        |
+--------------------+------------------------------------------------+-----------------------------------------------+
| ``frozen-compare`` | empty file; DEF cut off inside COMPONENTS;     | "not a DEF", "section COMPONENTS has no END", |
|                    | missing file                                   | "cannot read", exit 1, each                   |
+--------------------+------------------------------------------------+-----------------------------------------------+
| ``b-limits``       | A's own final layout                           | 20 nets above 1.0 ns, exit 1                  |
+--------------------+------------------------------------------------+-----------------------------------------------+
| ``b-limits``       | A's final layout with a copy of B's functional | 2,240 hold endpoints below zero at fast,      |
|                    | constraints whose hold uncertainty is 0.25 ns  | exit 1                                        |
+--------------------+------------------------------------------------+-----------------------------------------------+
| ``checks-b``       | a B folder with no layout                      | "No layout of B", exit 1                      |
+--------------------+------------------------------------------------+-----------------------------------------------+

``frozen-compare`` passed on a copy of A's DEF with the changes that the ECO
may make: one delay cell added, one hold cell resized and another moved.
The other checks in ``checks-b`` are those of ``make checks``, whose bad
inputs that record lists.

Not run or open
---------------

* ``eco-b-2`` was checked as the ECO built it at 16:47 and 17:04, from
  uncommitted scripts, and ``eco-b-3`` as built at 18:08 from the scripts of
  commit 72ccaa4. A build of B that differs needs ``make equiv-b checks-b``
  again (``checks-b`` includes ``frozen-compare``).
* ``b-limits`` in ``checks-b`` times B with the parasitics that the ECO
  writes beside the DEF (one nominal extraction scaled by 12% for each
  corner). On ``eco-b-2`` no sign-off run was at hand. On ``eco-b-3`` it was
  also run with the parasitics of ``b-quick-2`` and passed. The sign-off run
  of B, under B's own limits, is the judge of timing.
* On ``rebuild-2`` the flow's extraction reads hold slack up to 70 ps higher
  than sign-off's at the input stage (Runs, eco-b, Margins on rebuild-2), so
  ``b-limits`` with the ECO's parasitics is weaker there than with
  sign-off's.
* ``xcheck`` on B's netlist runs from unknown states with the kit's cell
  models. It was also run on A's final netlist, where it passed with the
  same six outputs. ``make checks`` on A still runs it on the RTL.
* ``frozen-compare`` does not judge the clock tree, pins or other cells,
  which sign-off's ``[frozen]`` table covers.
