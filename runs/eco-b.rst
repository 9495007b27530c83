eco-b: the B stepping's hold and transition ECO
===============================================

Revision B is A's routed database with B's constraints: hold uncertainty of
60 ps on every clock in both modes and a maximum transition of 1.0 ns
(``constraints/regulus_ht_b_func.sdc`` and ``regulus_ht_b_shift.sdc``, which
source A's files). The ECO is a make stage in ``eco/``. It starts from
``build/flow/6_final.odb`` as ``make gds`` rebuilds it (its figures are
those of ``rebuild-1``) and from sign-off's parasitics of that layout, and
writes B to ``build/flow_b/``. The figures below come from the ECO files
on top of commit d3a2bf9, not yet committed (``d3a2bf9+``), and from the
sign-off runs ``so-b1`` to ``so-b3`` in ``build/eco/``.

Steps
-----

``make eco`` builds B's database and ``make gds-b`` its GDS. Each step
reruns when its script, ``flow/common.tcl``, its settings, B's or A's SDC, or
the content of A's database change. The timings are those of one run from an
empty ``build/flow_b`` and ``build/eco/a_signoff``, on 4 threads.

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
|                    | corner scales, timing, cell counts against A, and a stop on  |       |
|                    | any miss of B's targets                                      |       |
+--------------------+--------------------------------------------------------------+-------+
| ``6_2_gds``        | A's GDS merge on B's DEF                                     | 12 s  |
+--------------------+--------------------------------------------------------------+-------+

From A's database to B's GDS the run took 3 min 11 s, most of it sign-off's
extraction of A. The same run on 2 threads gave the same DEF byte for byte,
and the clean run gave the DEF that ``so-b3`` judged.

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

Results
-------

A is timed on sign-off's parasitics of A with B's constraints, in the layout
tool (``1_repair``'s start report) and by ``make b-readiness``. B's figures
are sign-off's (``so-b3``), and its nets and hold share come from
``b-readiness`` and ``hold-share`` on B's DEF with ``so-b3``'s parasitics.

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
-------------------------

DR7 of the Design review foretold about 816 cells for B before A buffered
its long transport nets. The readiness count on the routed A, with
sign-off's parasitics, estimated 27 cells: no hold end under 20 ps and 27
nets between 1.0 and 1.5 ns. The ECO changed 228 cells and moved 3. The
estimate was right that nothing binds: every one of the 27 nets and the one
end under the margin was mended. The difference is margin. Repairing to
0.9 ns takes 90 nets rather than 27, and the hold repair pads 110 ends that
already meet B's limits. Both stay well inside the 1,500 cells.

What failed on the way
----------------------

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
* The first B (``so-b1`` and ``so-b2``) padded only the end under the margin,
  through an option of the layout tool's own. Scripts outside ``tools/``
  keep to OpenROAD's options, so ``1_repair`` now calls plain hold repair,
  which pads as described above: 65 added and 30 resized cells became 197
  and 31, sign-off's hold WNS went from +0.0435 to +0.046 ns, and the hold
  share from 0.23% to 0.38%.
* The layout tool's limit reports list 480 SRAM ``A_DOUT`` pins over a
  maximum capacitance of 0, on A as on B. Sign-off reads their limit as
  64 fF and passes them.

Bad inputs
----------

The final step's own check of B's targets was run twice on a bad input in
``build/eco/``, and stopped the step both times (exit 1):

* B's routed database with A's cell list changed to give one scan flop
  another size: ``B misses its targets: sequential cells changed:
  g_unit[0].u_distance_unit.candidate[0]$_DFF_PN0_``.
* A's own final database as B's routed one: ``B misses its targets: 20 nets
  have edges over 1.0 ns``. The flow's extraction finds 20 of the 27 nets
  that sign-off's parasitics show.

Not run
-------

``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``drc``, ``lvs``, ``bench``,
``lock`` and ``record`` were not run on B, nor a whole sign-off run, and
neither were B's equivalence proof or the project's own checks other than
``hold-share``, ``b-readiness`` and ``power-check``. The B configuration
includes A's locked limits, and the lock holds no limits file of B's own.
