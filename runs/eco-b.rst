eco-b: the B stepping's hold and transition ECO
===============================================

Revision B is A's routed database with B's constraints: hold uncertainty of
60 ps on every clock in both modes and a maximum transition of 1.0 ns
(``constraints/regulus_ht_b_func.sdc`` and ``regulus_ht_b_shift.sdc``, which
source A's files). The ECO is a make stage in ``eco/``. It starts from
``build/flow/6_final.odb`` as ``make gds`` rebuilds it and from sign-off's
parasitics of that layout, and writes B to ``build/flow_b/``.

B has been built on two layouts of A:

* ``eco-b-1`` and ``eco-b-2`` ran on ``rebuild-1``, the A of ``signoff-3``,
  from the ECO files on top of commit d3a2bf9, not yet committed
  (``d3a2bf9+``), and were judged by the sign-off runs ``so-b1`` to
  ``so-b3`` in ``build/eco/``. Their sections below are kept as the history
  of the stage and its margins.
* ``eco-b-3`` ran on ``rebuild-2``, the A whose clock tree balances the gated
  branches (Runs, clock-skew), with the ECO files of commit 72ccaa4, which
  are those of commit 7f1556c. ``eco-b-3`` is the delivered B.

Steps
-----

``make eco`` builds B's database and ``make gds-b`` its GDS. Each step
reruns when its script, ``flow/common.tcl``, its settings, B's or A's SDC, or
the content of A's database change. The timings are those of one run of
``eco-b-2`` from an empty ``build/flow_b`` and ``build/eco/a_signoff``, on 4
threads.

+--------------------+--------------------------------------------------------------+-------+
| Step               | What it does                                                 | Time  |
+====================+==============================================================+=======+
| parasitics of A    | ``signoff run --only parasitics`` on A, SPEF per corner      | 135 s |
+--------------------+--------------------------------------------------------------+-------+
| ``1_repair``       | B's modes at both corners on sign-off's SPEF, fill removed,  | 24 s  |
|                    | incremental global route opened, slew repair with the test   |       |
|                    | ports' case analysis lifted, hold repair, legalization with  |       |
|                    | A's unchanged cells locked, wires of touched nets destroyed, |       |
|                    | global route closed                                          |       |
+--------------------+--------------------------------------------------------------+-------+
| ``2_route``        | detailed route of the touched nets, antenna check, fill,     | 4 s   |
|                    | supply connections                                           |       |
+--------------------+--------------------------------------------------------------+-------+
| ``3_final``        | database, DEF and netlist, the flow's extraction with A's    | 16 s  |
|                    | corner scales and timing reports on it, cell counts against  |       |
|                    | A, router and antenna checks, and a stop on any miss of B's  |       |
|                    | layout targets                                               |       |
+--------------------+--------------------------------------------------------------+-------+
| ``4_parasitics``   | sign-off's extraction of B's final DEF, SPEF per corner      | 22 s  |
+--------------------+--------------------------------------------------------------+-------+
| ``4_check``        | each corner timed on that SPEF in a session of its own, in   | 10 s  |
|                    | both modes, and a stop on any miss of B's timing or limits   |       |
+--------------------+--------------------------------------------------------------+-------+
| ``6_2_gds``        | A's GDS merge on B's DEF                                     | 12 s  |
+--------------------+--------------------------------------------------------------+-------+

From A's database to B's GDS the run took 3 min 11 s, most of it sign-off's
extraction of A. The same run on 2 threads gave the same DEF byte for byte,
and the clean run gave the DEF that ``so-b3`` judged. The steps
``4_parasitics`` and ``4_check`` came later, and their times are those of
``eco-check-1``.

Flops, latches, clock gates, macros and every cell on a clock net are held
at their size during the repairs, and A's test-port buffers stay held as A
left them. The ECO's final step compares B with the list of A's cells that
``1_repair`` writes, and fails on a removed cell or a changed flop.

Margins
-------

The repair sees sign-off's own parasitics on every net that it leaves alone,
so the margins only have to cover the nets that it changes, which are
estimated during the repair and extracted again afterwards. We took them
from the difference between the flow's extraction (the kit's rules, 12%
more or less capacitance) and sign-off's, timed in the layout tool with B's
constraints:

+----------------------------------------------------+-----------------------+----------------------+
| Sign-off against the flow's extraction             | A (``rebuild-1``)     | B (``so-b3``)        |
+====================================================+=======================+======================+
| Edges over 0.9 ns at slow, largest excess          | 0.091 ns (10.8%),     | 0.044 ns (5.2%),     |
|                                                    | 276 pins              | 12 pins              |
+----------------------------------------------------+-----------------------+----------------------+
| Hold ends within 0.1 ns at fast, largest shortfall | 36.7 ps, 140 ends     | 36.7 ps, 106 ends    |
+----------------------------------------------------+-----------------------+----------------------+

We therefore repair slew to 0.9 ns (a margin of 10% of the 1.0 ns limit)
and hold to 40 ps over the 60 ps of uncertainty (``ECO_SLEW_MARGIN`` and
``ECO_HOLD_MARGIN`` in ``eco/eco.mk``). Sign-off's worst hold end on B
(``g_unit[6].u_distance_unit.difference[40]``, scan input) reads +0.079 ns
in the flow's extraction and +0.046 ns in sign-off's, so 33 ps of the 40 ps
margin went there.

On ``rebuild-2`` the hold difference is larger (section ``eco-b-3``,
Margins on rebuild-2).

eco-b-3: the delivered B
------------------------

``eco-b-3`` is ``make gds-b`` at commit 72ccaa4 on ``rebuild-2`` (A's DEF
sha256 e54eca16..., B's DEF sha256 0f943ec6...). Its log is
``build/gds_b.log``, its cell list ``build/flow_b/reports/eco_cells.rpt``, and
the sign-off parasitics of A that it read are in ``build/eco/a_signoff``. The
steps took 127, 20, 4, 16 and 9 s, in the order of the table above. The
margins are those of ``eco-b-2``.

A was timed with B's constraints by a short sign-off run of B's configuration
on A's layout, whose SPEF files equal those in ``build/eco/a_signoff`` but
for their date line, so the table compares A and B on the parasitics that
the ECO used::

  signoff run signoff/regulus_ht_b.toml -D flow=build/flow \
    --only parasitics,corners,slack,electrical -j 4 --out build/h8/so-a-bcons

B's timing figures are those of ``b-quick-2``, the sign-off run on B with
``--only frozen,parasitics,electrical,corners,slack,clocks,routing,antenna``.
The net counts and hold shares come from ``make b-readiness``,
``make b-limits`` and ``make hold-share`` on both DEFs (record "Checks of B
against A"), and the power and IR figures from the sign-off runs
``record-a`` and ``record-b``, which ran every check but ``mutants``,
``gatesim``, ``rtl``, ``drc`` and ``lvs``.

+----------------------------------------------+----------------------------+-----------------------------+
| Figure                                       | A (``rebuild-2``), B's     | B (``eco-b-3``)             |
|                                              | constraints                |                             |
+==============================================+============================+=============================+
| Hold WNS at 60 ps, fast, func (ns)           | +0.0427                    | +0.0421                     |
+----------------------------------------------+----------------------------+-----------------------------+
| Hold WNS at 60 ps, fast, shift (ns)          | +0.0427                    | +0.0421                     |
+----------------------------------------------+----------------------------+-----------------------------+
| Nets over 1.0 ns at slow                     | 31 (90 pins), worst        | 0, worst 0.962 ns           |
|                                              | 1.366 ns (``net7995``)     | (``skid_head[50]``, SCE)    |
+----------------------------------------------+----------------------------+-----------------------------+
| Cells added, resized, moved                  |                            | 195, 35, 5 (none removed)   |
+----------------------------------------------+----------------------------+-----------------------------+
| Setup WNS, slow, func (ns)                   | +0.490                     | +0.520                      |
+----------------------------------------------+----------------------------+-----------------------------+
| Hold-buffer share of standard-cell area      | 0.05% (45 cells,           | 0.20% (184 cells,           |
|                                              | 327 of 679,968 um2)        | 1,343 of 681,525 um2)       |
+----------------------------------------------+----------------------------+-----------------------------+
| Nets rerouted                                |                            | 545                         |
+----------------------------------------------+----------------------------+-----------------------------+
| Power, workload at typical (mW); IR, VDD     | 29.81; 0.127%              | 29.83; 0.128%               |
|                                              | (``record-a``)             | (``record-b``)              |
+----------------------------------------------+----------------------------+-----------------------------+

Slew repair found 90 pins over its 0.9 ns aim and mended them with 56
buffers and 35 new sizes. Every one of A's 31 nets over 1.0 ns is now below
it. The worst of them (``net7995``, 1.366 ns) runs from the port buffer of
``pix_in_data[44]`` to the input stage, and that buffer and three other
``pix_in_data`` port buffers went from ``sg13g2_buf_1`` to ``sg13g2_buf_2``.
B's worst pin is a ``scan_en`` leaf at 0.962 ns, inside the 10% margin but
0.06 ns over the aim.

No end was under the hold margin. The worst end under B's constraints,
``u_input_stage.base_sof`` (scan input), read +0.043 ns in the repair, over
the 40 ps margin, so it was left alone and moved from +0.0427 to +0.0421 ns
with the wires around it. Hold repair still pads ends that meet hold by
little. It counted 222 of them and added 139 buffers and one resize (A's
``hold13472``, from ``sg13g2_buf_1`` to ``sg13g2_dlygate4sd1_1``). The new
hold cells stand before 106 flop inputs, 67 of them scan inputs, and before
one of A's hold buffers. The five moved cells are resized buffers and
inverters that grew out of their sites. From the repair's log:

.. code-block:: text

   [INFO RSZ-0034] Found 90 slew violations.
   [INFO RSZ-0039] Resized 35 instances.
   [INFO RSZ-0038] Inserted 56 buffers in 56 nets.
   [INFO RSZ-0033] No hold violations found.
       final |       1 |     139 |            0 |    +0.1% |   0.043 |   0.000 | u_input_stage.base_sof$_DFF_PN0_/SCD
   Nets to route again: 428

The setup path is the same in A and B, the half-cycle path from
``u_line_buffer.write_address[2]`` to the far west bank's address register.
In B its data arrives 18 ps earlier and its capture clock 11 ps later, from
loads and wires that the ECO changed near it.

A's final layout holds one filler-class cell that B does not:
``FILLER_ANT_1``, an ``sg13g2_decap_4`` beside A's one antenna diode. The
ECO removes fill and places it again with the fill cells alone. Neither the
ECO's cell count nor sign-off's ``frozen`` check counts the decap as a
removed cell, and the equivalence proof of B against A drops it as a cell
without function ("instances dropped: 1 in the golden").

Sign-off on B (``b-quick-2``, 3.6 minutes on 4 threads):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 108 s
   PASS  slack        39 of 39 items passed, 110 s
   PASS  frozen       7 of 7 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 178 s
   PASS  routing      6 of 6 items passed, 214 s
   figures: wire_length_um=3.8777e+06 period_ns=8.695 setup_slack_ns=0.51971 hold_slack_ns=0.042132

   hold/func/fast_1p32V_m40C    0.042135 ns, g_unit[2].u_distance_unit.candidate[2]$_DFF_PN0_/Q
                                to u_input_stage.base_sof$_DFF_PN0_/SCD
   slew/func/slow_1p08V_125C    0 pins over; worst u_input_stage.skid_head[50]$_DFFE_PN0P_/SCE 0.9619 ns (at most 1)
   logic                        0 changes
   clock_tree                   0 changes

and on A with B's constraints (``so-a-bcons``):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 100 s
           fail slew/func/slow_1p08V_125C: 90 pins over; worst u_input_stage._1283_/A 1.366 ns (at most 1), ...
   PASS  slack        39 of 39 items passed, 101 s
   figures: period_ns=8.695 setup_slack_ns=0.49034 hold_slack_ns=0.042692

``record-b`` passed B's goals: 230 cells added or resized of 1,500, and 5
moved of 500.

Margins on rebuild-2
~~~~~~~~~~~~~~~~~~~~

The comparison that set the margins was made again on ``rebuild-2`` and
``eco-b-3``. Both layouts were timed with B's functional constraints in
OpenSTA (``scripts/b_readiness.tcl`` with a hold bound of 0.3 ns and a
transition bound of 0.5 ns), once with the flow's extraction and once with
sign-off's parasitics, and the lists were compared net by net and end by
end. The earlier figures counted pins in the layout tool, so only the
largest differences compare directly.

+----------------------------------------------------+-----------------------+----------------------+
| Sign-off against the flow's extraction             | A (``rebuild-2``)     | B (``eco-b-3``)      |
+====================================================+=======================+======================+
| Nets over 0.9 ns at slow, largest excess           | 0.066 ns (7.9%),      | 0.070 ns (7.8%),     |
|                                                    | 89 nets               | 4 nets               |
+----------------------------------------------------+-----------------------+----------------------+
| Hold ends within 0.1 ns at fast, largest shortfall | 70.5 ps, 116 ends     | 67.2 ps, 65 ends     |
+----------------------------------------------------+-----------------------+----------------------+

The slew margin of 10% still covers the difference. The hold difference is
larger than on ``rebuild-1`` (36.7 ps), and larger than the 40 ps margin.
The largest shortfalls are on the scan inputs of the input stage's
``base`` registers, and A's worst end is one of them (``base_sof``: +0.109
ns in the flow's extraction, +0.042 ns in sign-off's). B is not affected:
the repair timed ``base_sof`` on sign-off's parasitics and left it alone,
and every end behind a new hold cell reads at least +0.105 ns in sign-off's
parasitics. A repair on such an end could, however, come out up to 30 ps
short of the margin at sign-off, and ``3_final`` would not stop on it,
because it judges B on the flow's extraction (hold WNS at fast +0.081 ns,
``g_unit[4].u_distance_unit.difference[1]``). Sign-off's run on B stays the
judge, and ``ECO_HOLD_MARGIN`` is open for review before the ECO runs on
another A. Since ``eco-check-1`` the ECO itself also stops on such a miss.

Readiness on rebuild-2 against the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make b-readiness`` on ``rebuild-2`` with sign-off's parasitics (those in
``build/eco/a_signoff``) estimated 31 cells: no hold end under 20 ps in
either mode or corner, and 31 nets between 1.0 and 1.5 ns at slow, 9 of them
driving ``SCE`` pins of the ``scan_en`` tree. The flow's own parasitics give
the same count (a 32nd net reads 1.000 ns). ``rebuild-1`` gave 27.

The ECO changed 230 cells and moved 5. As on ``rebuild-1``, the estimate was
right that nothing binds, and every net that it counted was mended. The rest
is margin: repairing to 0.9 ns took 90 pins rather than 31 nets, and the
hold repair padded ends that already meet B's limits, which took 140 of the
230 cells. B uses 15% of the 1,500 cells and 1% of the 500 moves.

+--------------------------------+------------------------------+-------------------------------+
| Build                          | Readiness estimate (cells)   | ECO: added, resized, moved    |
+================================+==============================+===============================+
| ``eco-b-2`` on ``rebuild-1``   | 27 (0 ends, 27 nets)         | 197, 31, 3                    |
+--------------------------------+------------------------------+-------------------------------+
| ``eco-b-3`` on ``rebuild-2``   | 31 (0 ends, 31 nets)         | 195, 35, 5                    |
+--------------------------------+------------------------------+-------------------------------+

Sign-off of eco-b-3
~~~~~~~~~~~~~~~~~~~

The sign-off runs of this section ran with ``--only``, and ``record-b`` left
out ``mutants``, ``gatesim``, ``rtl``, ``drc`` and ``lvs``. The whole sign-off
of ``eco-b-3`` under the release bars is ``release-2`` (Runs), which rebuilt
the same DEF from a clean clone of commit 88498e2 and gave SIGNOFF PASS on
both revisions. The project's equivalence proof of B against A and its own
checks passed on ``eco-b-3`` (record "Checks of B against A").

eco-check-1: B's targets on sign-off's extraction
-------------------------------------------------

``3_final`` judged B's timing and transitions on the flow's own extraction.
The flow's database keeps via resistance at a tenth of the kit's, and on
``rebuild-2`` that extraction read hold up to 70 ps higher than sign-off's
on the scan inputs of the input stage, more than the repair's 40 ps margin.
Two make steps now follow ``3_final`` and judge B on the parasitics that
sign-off extracts:

* ``4_parasitics`` runs the hand-off's extraction (``flow/7_parasitics.tcl``
  in OpenROAD, B's final DEF read with the kit's LEF) and writes SPEF for
  the slow, typical and fast corners into ``build/flow_b/check``.
* ``4_check`` (``eco/4_check.tcl``) times each corner in a session of its
  own, with that corner's libraries and SPEF and both of B's modes. In each
  mode it judges the worst setup and hold slack (recovery, removal and port
  paths included), slew, capacitance and fanout against the SDC's and the
  Liberty limits, and minimum pulse width. It also fails on a loaded net
  without parasitics. It prints a PASS or FAIL line for each of the 39
  targets, and make stops on a FAIL, on a session that fails and on one
  that prints no closing line.

``3_final`` still prints its timing on the flow's extraction, but it stops
only on B's layout targets (cells added, resized, moved and removed,
changed flops, router and antenna violations). ``make eco`` and ``make
gds-b``, and therefore ``make signoff`` and the B lane of CI, run both new
steps.

Two exceptions follow the layout tool's timer, as in ``3_final``:

* The test ports' case analysis is lifted for the limits, because the
  timer gives the nets behind a constant port no edge.
* The SRAM's Liberty sets no capacitance limit on ``A_DOUT``, and the timer
  reads a limit of zero there. Those 512 pins are counted and not judged.
  Sign-off reads 64 fF for them and passes them.

``eco-check-1`` is ``make gds-b`` on ``eco-b-3`` with the ECO files of this
section on top of commit 21797a9 (``21797a9+``). ``3_final`` ran again,
because its script changed, and wrote the same DEF (sha256 0f943ec6...).
``4_parasitics`` took 22 s and ``4_check`` 10 s on 4 threads, and the three
SPEF files equal those of ``b-quick-2`` but for the date line. Run again
from A's database (``rebuild-2``, DEF sha256 e54eca16...) into a results
folder of its own, with sign-off's parasitics of A extracted again, the ECO
gave the same DEF (sha256 0f943ec6...1d8) and the same 39 verdicts::

  make gds-b -o build/flow/6_final.odb ECO_RESULTS=build/h12_eco/flow_b \
    ECO_SIGNOFF=build/h12_eco/a_signoff

Its steps took 98, 16, 4, 11, 7, 18 and 9 s (parasitics of A, ``1_repair``,
``2_route``, ``3_final``, ``6_2_gds``, ``4_parasitics``, ``4_check``).

Figures
~~~~~~~

Worst slack and slew of B (``eco-b-3``) with B's constraints. The flow's
extraction is that of ``3_final`` (``6_final_rc_max.spef``,
``6_final.spef`` and ``6_final_rc_min.spef``), timed by ``eco/4_check.tcl``
as well. Sign-off's figures are those of ``b-quick-2``. Slew is the worst
pin against the SDC's 1.0 ns at slow and against the Liberty limits of the
SRAM inputs at typical (0.476 ns) and fast (0.38 ns). All figures in ns.

+-----------------------+------------------+-------------------+----------------+
| Figure                | Flow's           | Sign-off's        | Sign-off       |
|                       | extraction       | extraction        | (``b-quick-2``)|
|                       |                  | (``4_check``)     |                |
+=======================+==================+===================+================+
| Setup, func, slow     | +0.5453          | +0.5181           | +0.5197        |
+-----------------------+------------------+-------------------+----------------+
| Setup, func, typical  | +1.5505          | +1.5309           | +1.5274        |
+-----------------------+------------------+-------------------+----------------+
| Setup, func, fast     | +1.8370          | +1.8129           | +1.8096        |
+-----------------------+------------------+-------------------+----------------+
| Setup, shift, slow    | +9.4770          | +9.4539           | +9.4515        |
+-----------------------+------------------+-------------------+----------------+
| Setup, shift, typical | +10.0040         | +9.9844           | +9.9809        |
+-----------------------+------------------+-------------------+----------------+
| Setup, shift, fast    | +10.2905         | +10.2664          | +10.2631       |
+-----------------------+------------------+-------------------+----------------+
| Hold, func, slow      | +0.2215          | +0.2503           | +0.2502        |
+-----------------------+------------------+-------------------+----------------+
| Hold, func, typical   | +0.1441          | +0.1401           | +0.1399        |
+-----------------------+------------------+-------------------+----------------+
| Hold, func, fast      | +0.0807          | +0.0422           | +0.0421        |
+-----------------------+------------------+-------------------+----------------+
| Hold, shift, slow     | +0.2215          | +0.2504           | +0.2502        |
+-----------------------+------------------+-------------------+----------------+
| Hold, shift, typical  | +0.1441          | +0.1401           | +0.1399        |
+-----------------------+------------------+-------------------+----------------+
| Hold, shift, fast     | +0.0807          | +0.0422           | +0.0421        |
+-----------------------+------------------+-------------------+----------------+
| Slew, both modes,     | 0.8997           | 0.9611            | 0.9619         |
| slow                  |                  |                   |                |
+-----------------------+------------------+-------------------+----------------+
| Slew, both modes,     | 0.1763           | 0.1779            | 0.1779         |
| typical               |                  |                   |                |
+-----------------------+------------------+-------------------+----------------+
| Slew, both modes,     | 0.1033           | 0.1043            | 0.1043         |
| fast                  |                  |                   |                |
+-----------------------+------------------+-------------------+----------------+

On the flow's extraction the worst hold end at fast is
``g_unit[4].u_distance_unit.difference[1]`` (scan input), 39 ps above
sign-off's worst, ``u_input_stage.base_sof`` at +0.042 ns. The worst slew at
slow reads 62 ps lower (0.8997 ns at ``g_unit[9].u_distance_unit._2213_/B``
against 0.9619 ns at a ``scan_en`` leaf, ``u_input_stage.skid_head[50]``
``SCE``), and setup 23 to 27 ps higher.

On sign-off's extraction the check agrees with sign-off within 0.2 ps in
hold and 0.8 ps in slew, with the same worst ends. Setup differs by up to
3.5 ps, 1.6 ps lower at func slow and 2.4 to 3.5 ps higher elsewhere, on
the same ends. The SPEF is the same, so the difference lies in the layout
tool's delay calculation: on the same path its stage delays differ from
sign-off's timer by a few ps each (45.0 against 50.7 ps at the ``pix_clk``
input). OpenROAD's own timer gave sign-off's figures exactly in a trial
(+0.519711 ns setup and +0.250183 ns hold, func at slow), but took 29 s for
one mode at one corner, and with both modes in one session it found no
functional path (setup slack 1e+39), which we did not pursue. The check
therefore runs in the layout tool, and a result within about 4 ps of zero
must be read at sign-off.

Bad inputs
~~~~~~~~~~

The check was run on B with copies of B's constraints that raise hold
uncertainty by 50 ps (to 0.11 ns) and lower the transition limit to
0.95 ns, in a folder of its own. ``-o`` keeps make from looking at A's
stages. The PASS lines are left out here:

.. code-block:: text

   $ make eco-check -o build/flow/6_final.odb ECO_CHECK_DIR=build/h12_eco/bad \
       ECO_CHECK_SDC=build/h12_eco/bad/tight_func.sdc ECO_CHECK_SHIFT_SDC=build/h12_eco/bad/tight_shift.sdc
   ECO step 4_check
   FAIL slew func slow_1p08V_125C 1 over, worst 0.9611 ns against 0.9500 at u_input_stage.skid_head[50]$_DFFE_PN0P_/SCE
   FAIL slew shift slow_1p08V_125C 1 over, worst 0.9611 ns against 0.9500 at u_input_stage.skid_head[50]$_DFFE_PN0P_/SCE
   Targets at slow_1p08V_125C: 13, missed: 2
   Error: 4_check.tcl, 168 B misses 2 of its targets at slow_1p08V_125C on sign-off's extraction
   FAIL hold func fast_1p32V_m40C -0.0078 ns at u_input_stage.base_sof$_DFF_PN0_/SCD
   FAIL hold shift fast_1p32V_m40C -0.0078 ns at u_input_stage.base_sof$_DFF_PN0_/SCD
   Targets at fast_1p32V_m40C: 13, missed: 2
   Error: 4_check.tcl, 168 B misses 2 of its targets at fast_1p32V_m40C on sign-off's extraction
   ECO step 4_check failed at slow_1p08V_125C fast_1p32V_m40C: B misses a target there on sign-off's extraction, or its session failed (logs in build/h12_eco/bad)
   make: *** [eco/eco.mk:150: build/h12_eco/bad/4_check.txt] Error 1

The other 35 targets passed. The same step on a slow-corner SPEF cut off at
30 MB stopped at the SPEF's syntax error, with the other corners passing:

.. code-block:: text

   [ERROR STA-1670] build/h12_eco/trunc/regulus_ht_slow_1p08V_125C.spef line 1183196, syntax error at the end of the file.
   Error: 4_check.tcl, 15 STA-1670
   ECO step 4_check failed at slow_1p08V_125C: B misses a target there on sign-off's extraction, or its session failed (logs in build/h12_eco/trunc)

Not checked
~~~~~~~~~~~

The check covers slack, limits and annotation. Clock slew and skew, port
budgets and derates are left to sign-off's ``clocks`` and ``sdc`` checks,
and B's cell goals stay with ``3_final``. The capacitance of the SRAM
outputs is not judged, as said above. ``make handoff-b`` extracts the same
DEF again instead of taking these SPEF files.

eco-b-1 and eco-b-2: B on rebuild-1
-----------------------------------

``eco-b-1`` is the first B, judged by ``so-b1`` and ``so-b2``, and ``eco-b-2``
the second, judged by ``so-b3`` (record "Checks of B against A" gives their
DEFs). Both were made on ``rebuild-1`` and are superseded by ``eco-b-3``.

Results
~~~~~~~

A is timed on sign-off's parasitics of A with B's constraints, in the layout
tool (``1_repair``'s start report) and by ``make b-readiness``. B's figures
are sign-off's (``so-b3``, on ``eco-b-2``), and its nets and hold share come
from ``b-readiness`` and ``hold-share`` on B's DEF with ``so-b3``'s parasitics.

+----------------------------------------------+--------------------------+---------------------------+
| Figure                                       | A, B's constraints       | B                         |
+==============================================+==========================+===========================+
| Hold WNS at 60 ps, fast, func (ns)           | +0.039                   | +0.046                    |
+----------------------------------------------+--------------------------+---------------------------+
| Hold WNS at 60 ps, fast, shift (ns)          | +0.039                   | +0.046                    |
+----------------------------------------------+--------------------------+---------------------------+
| Nets over 1.0 ns at slow                     | 27, worst 1.310 ns       | 0, worst 0.920 ns         |
|                                              | (``net11641``)           | (``max_length11723/A``)   |
+----------------------------------------------+--------------------------+---------------------------+
| Cells added, resized, moved                  |                          | 197, 31, 3 (none removed) |
+----------------------------------------------+--------------------------+---------------------------+
| Setup WNS, slow, func (ns)                   | +0.691                   | +0.680                    |
+----------------------------------------------+--------------------------+---------------------------+
| Hold-buffer share of standard-cell area      | 0.23% (160 cells,        | 0.38% (293 cells,         |
|                                              | 1,591 of 680,640 um2)    | 2,564 of 682,189 um2)     |
+----------------------------------------------+--------------------------+---------------------------+
| Nets rerouted                                |                          | 530                       |
+----------------------------------------------+--------------------------+---------------------------+
| Power, workload at typical (mW); IR, VDD     | 29.4; 0.220%             | 29.5; 0.221%              |
|                                              | (``signoff-3``)          |                           |
+----------------------------------------------+--------------------------+---------------------------+

Slew repair added 64 buffers and resized 31 cells, because 90 nets of A lie
over its 0.9 ns aim, and hold repair added 133 buffers and resized one cell.
At the end 31 cells differ from A in size. Only one end
(``g_unit[3].u_distance_unit.candidate[44]``, a scan input at +0.039 ns) was
under the hold margin, but the repair also pads ends that meet it by little:
the new hold cells stand before 110 ends, 98 of them scan inputs. The
three moved cells are resized buffers that grew out of their sites. From the
repair's log:

.. code-block:: text

   [INFO RSZ-0034] Found 91 slew violations.
   [INFO RSZ-0039] Resized 31 instances.
   [INFO RSZ-0038] Inserted 64 buffers in 64 nets.
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
       final |       1 |     133 |            0 |    +0.1% |   0.045 |   0.000 | g_unit\[6\].u_distance_unit.difference\[40\]$_DFF_PN0_/SCD

Sign-off ran on B with ``--only frozen,structure,placement,antenna,
parasitics,electrical,corners,slack,constrained,clocks,sdc,exceptions,
routing,grid,power,ir,macros,goals -j 4`` in 8.6 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 109 s
   PASS  electrical   19 of 19 items passed, 208 s
   PASS  slack        39 of 39 items passed, 210 s
   ERROR goals        4 of 5 items passed, 0 s
           error bench_cycles_per_pixel: this run measured no figure bench_cycles_per_pixel; ...
   figures: ... setup_slack_ns=0.67984 hold_slack_ns=0.045947 ... cells_added_or_resized=228
   SIGNOFF FAIL regulus_ht_b (not signed off): 17 passed; failed: goals; not run: lock, design, ...

   hold/func/fast_1p32V_m40C    0.045947 ns, u_select.winner_candidate[41]$_DFF_PN0_/Q
                                to g_unit[6].u_distance_unit.difference[40]$_DFF_PN0_/SCD
   slew/func/slow_1p08V_125C    0 pins over; worst max_length11723/A 0.9198 ns (at most 1)
   logic                        0 changes
   clock_tree                   0 changes

All 17 checks that ran passed, and B's own goals (228 cells added or resized
of 1,500, 3 moved of 500) passed. The goals check fails only on the locked
bench figure, which a run without ``bench`` does not measure.

Readiness against the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

DR7 of the Design review foretold about 816 cells for B before A buffered
its long transport nets. The readiness count on the routed A, with
sign-off's parasitics, estimated 27 cells: no hold end under 20 ps and 27
nets between 1.0 and 1.5 ns. The ECO changed 228 cells and moved 3. The
estimate was right that nothing binds: every one of the 27 nets and the one
end under the margin was mended. The difference is margin. Repairing to
0.9 ns takes 90 nets rather than 27, and the hold repair pads 110 ends that
already meet B's limits. Both stay well inside the 1,500 cells.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* The first ``make eco`` stopped in ``3_final`` on its own check with
  21,829 cells "added". ``1_repair`` wrote A's cell list as plain text, and
  reading it back as Tcl lists dropped the backslashes of escaped names
  (``g_unit\[3\]``), so A's cells with such names counted as new. The
  list is now written as Tcl lists, and the count is 197.
* ``so-b1`` could not run ``frozen``: ``incompatible database schema
  revision 0.139 > 0.129``. Sign-off's OpenROAD cannot read the layout tool's
  database, so ``[frozen] start`` is A's DEF, ``build/flow/6_final.def``.
* ``so-b2`` (``--only frozen,goals``) passed ``frozen`` and B's goals, and
  failed ``goals`` on the locked bench and die-area figures, which it did
  not measure.
* The first B (``eco-b-1``, ``so-b1`` and ``so-b2``) padded only the end under
  the margin, through an option of the layout tool's own. Scripts outside
  ``tools/`` keep to OpenROAD's options, so ``1_repair`` now calls plain hold
  repair, which pads as described above: 65 added and 30 resized cells became
  197 and 31, sign-off's hold WNS went from +0.0435 to +0.046 ns, and the hold
  share from 0.23% to 0.38%.
* The layout tool's limit reports list 480 SRAM ``A_DOUT`` pins over a
  maximum capacitance of 0, on A as on B. Sign-off reads their limit as
  64 fF and passes them.

Not run
~~~~~~~

``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``drc``, ``lvs``, ``bench``,
``lock`` and ``record`` were not run on B, nor a whole sign-off run, and
neither were B's equivalence proof or the project's own checks other than
``hold-share``, ``b-readiness`` and ``power-check``. The B configuration
includes A's locked limits, and the lock holds no limits file of B's own.

Later, ``make equiv-b`` and ``make checks-b`` passed on both builds (record
"Checks of B against A"), and the whole sign-off run ``b-whole-1`` on
``eco-b-2`` passed every check that applies but ``record``, which found no
row of B in ``runs/signoff.csv``.

Bad inputs
----------

The final step's own check of B's targets was run twice on a bad input in
``build/eco/``, and stopped the step both times (exit 1):

* B's routed database with A's cell list changed to give one scan flop
  another size: ``B misses its targets: sequential cells changed:
  g_unit[0].u_distance_unit.candidate[0]$_DFF_PN0_``.
* A's own final database (``rebuild-1``) as B's routed one: ``B misses its
  targets: 20 nets have edges over 1.0 ns``. The flow's extraction finds 20 of
  the 27 nets that sign-off's parasitics show.
