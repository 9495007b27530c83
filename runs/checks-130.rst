Checks of the 130 MHz grade
===========================

The 130 MHz grade is a new implementation of the RTL in A's slot, so our
own checks must pass on its layout as they do on A, and its outline, macros,
pins and upper grid must be A's. ``make checks-grade`` runs the checks of
``make checks`` on the grade's final layout, with ``b-limits`` in place of
``b-readiness`` because the grade is built to B's limits, and adds
``floorplan-compare``:

+-----------------------+---------------------------------------------------------+--------------------------------+
| Target                | What it does                                            | Fails when                     |
+=======================+=========================================================+================================+
| ``floorplan-compare`` | Compares A's final DEF with the grade's: units, die     | any difference, or a DEF that  |
|                       | area, every ``ROW`` and ``TRACKS`` statement, every     | is missing, cut short, lacks   |
|                       | macro's master, status, place and orientation, every    | one of these sections or holds |
|                       | signal pin's net, direction, use, layer, box, status,   | a line that it can't read      |
|                       | point and orientation, the order of the pins, every     |                                |
|                       | special-net wire and via on Metal5 and TopMetal1 with   |                                |
|                       | the definitions of those vias, and the shapes of the    |                                |
|                       | ``VDD`` and ``VSS`` pins.                               |                                |
+-----------------------+---------------------------------------------------------+--------------------------------+
| ``checks-grade``      | Runs ``scan-sim``, ``xcheck``, ``hold-share``,          | any of them fails; all run     |
|                       | ``b-limits``, ``grade-utilization`` (``utilization``    | even when one fails            |
|                       | with A's figures printed beside it), ``power-check``    |                                |
|                       | and ``floorplan-compare`` on the grade.                 |                                |
+-----------------------+---------------------------------------------------------+--------------------------------+

``checks-grade`` runs from A's settings, so that A's final DEF is at hand,
and passes the grade's files to each check: the chain lengths from the
grade's own stitching log, its global placement as the plan's basis, its
design file (``pix_clk`` at 7.692 ns) for the scan and four-state benches,
its constraints for ``b-limits`` and its sign-off configuration for
``power-check``. The new ``CHECK_DESIGN`` variable defaults to A's design
file. ``make -n checks checks-b frozen-compare`` printed the same commands
before and after the change. ``floorplan-compare`` reads the DEFs with the
parser of ``frozen-compare``, whose script did not change. Under the grade's
own settings ``FLOORPLAN_A`` would name the grade's DEF, and the script
fails when both names lead to one file.

The commands were::

  make floorplan-compare FLOORPLAN_A=build/flow/3_3_place_detail.def \
    FLOORPLAN_GRADE=build/flow_130/3_3_place_detail.def
  make checks-grade GRADE_RESULTS_DIR=build/h15_checks/flow_130_snap \
    GRADE_CHECKS_DIR=build/h15_checks/checks_130

Layouts
-------

The grade's flow was being rerun while these checks were written. The first
``make checks-grade`` on ``build/flow_130`` itself read a layout that the
flow replaced during the run, and ``b-limits`` stopped on a syntax error in
the half-written ``6_final_rc_min.spef``. We therefore copied the grade's
final DEF, netlist, SPEF files, placed DEFs and stitching log to
``build/h15_checks/flow_130_snap`` once the flow had stopped and checked that
copy.

+----------------------+----------------------------------------------------+-----------------------------------+
| Layout               | Files                                              | MD5                               |
+======================+====================================================+===================================+
| A                    | ``build/flow/6_final.def`` (release 1.1, sha256    | ``dbb4672f...``                   |
|                      | e54eca16...), ``3_3_place_detail.def``             | ``ee9d12c4...``                   |
+----------------------+----------------------------------------------------+-----------------------------------+
| grade, placed        | ``build/flow_130/3_3_place_detail.def``, written   | ``e5662a1c...``                   |
|                      | at 00:41                                           |                                   |
+----------------------+----------------------------------------------------+-----------------------------------+
| grade, final         | ``build/flow_130/6_final.def`` and ``.v``, written | ``906bf166...`` (sha256           |
|                      | at 01:40, flow from the grade's uncommitted files  | cce59a36...), ``a9347fcb...``     |
|                      | on commit 263be9e                                  |                                   |
+----------------------+----------------------------------------------------+-----------------------------------+

Results
-------

All seven targets passed on the grade's final layout in 2 min 3 s, and
``floorplan-compare`` passed on the placed DEFs.

+-----------------------+-------------------------------------------------+-------------------------------------------+
| Target                | Grade                                           | A, for comparison                         |
+=======================+=================================================+===========================================+
| ``floorplan-compare`` | placed and final DEF: units, die, 243 rows and  | (reference)                               |
|                       | 14 tracks statements, 8 macros, 159 signal pins |                                           |
|                       | in A's order, 40,206 grid shapes (7,139 Metal5  |                                           |
|                       | wires, 99 TopMetal1 wires, 32,968 vias), 9 via  |                                           |
|                       | definitions and the 99 shapes of ``VDD`` and    |                                           |
|                       | ``VSS`` unchanged, 6 s                          |                                           |
+-----------------------+-------------------------------------------------+-------------------------------------------+
| ``scan-sim``          | 4 chains of 1,282, 1,282, 1,282 and 1,280       | the same lengths                          |
|                       | flops, 0 bits wrong, 5,160 shift cycles         |                                           |
+-----------------------+-------------------------------------------------+-------------------------------------------+
| ``xcheck``            | 6 control outputs known (final netlist)         | 6 (RTL)                                   |
+-----------------------+-------------------------------------------------+-------------------------------------------+
| ``hold-share``        | 0.30%: 227 cells, 2,097.4 of 694,225.7 um2      | 0.05%                                     |
+-----------------------+-------------------------------------------------+-------------------------------------------+
| ``b-limits``          | 0 hold endpoints below zero at slow and fast in |                                           |
|                       | both modes, 0 nets above 1.0 ns (the flow's     |                                           |
|                       | parasitics)                                     |                                           |
+-----------------------+-------------------------------------------------+-------------------------------------------+
| ``utilization``       | 54.0% on the plan's basis (657,001 um2 of       | 53.6% and 54.7% (641,080 and 679,968 um2) |
|                       | cells), 55.1% final (694,226 um2, 5.7% more)    |                                           |
+-----------------------+-------------------------------------------------+-------------------------------------------+
| ``power-check``       | 891 sources match ``regulus_ht_130.toml``       | 891                                       |
+-----------------------+-------------------------------------------------+-------------------------------------------+

From the run on the final layout::

  SCAN chain 3: 1280 flops, walking one out after 1279 strobes (expected 1279), 0 of 3881 bits wrong
  XCHECK PASS: 6 control outputs known from reset on (drop_out_eol, drop_out_sof, drop_out_sol, ...)
  hold cells: 227, 2097.4 um2 of 694225.7 um2 standard-cell area
  regulus_ht_130_func: hold endpoints below 0 ps, 0 at slow and 0 at fast; nets between 1.0 and 100.0 ns, 0
  regulus_ht_130_shift: hold endpoints below 0 ps, 0 at slow and 0 at fast; nets between 1.0 and 100.0 ns, 0
  ok   utilization on the plan's basis: 54.0 % (standard cells 657001 um2)
  A: utilization_plan_pct 53.6
  grid on Metal5, TopMetal1: 40206 shapes in A (7139 Metal5 wires, 99 TopMetal1 wires, 32968 vias),
    40206 in grade, 0 missing, 0 new
  PASS outline, macros, pins and grid are those of A

The hold cells are 175 ``sg13g2_buf_1`` and 52 delay cells. The grade has
2.5% more cell area than A on the plan's basis, which keeps it well under
the 58% after global placement at which the plan asks for the cause.

Bad inputs
----------

Each copy is the grade's final DEF above with one change, made by a short
script in ``build/h15_checks``, and each was run as
``make floorplan-compare FLOORPLAN_GRADE=build/h15_checks/bad/NAME.def``.
Every one failed with exit 1 from the script.

+-----------------------------------------------+-----------------------------------------------------------------+
| Bad input                                     | Lines printed                                                   |
+===============================================+=================================================================+
| SRAM ``u_bank_p0_b1`` moved 0.48 um east      | ``macro u_line_buffer.u_bank_p0_b1.u_sram: location (799560,    |
|                                               | 738540) -> (800040, 738540)``, ``FAIL 1 macro not as in A``     |
+-----------------------------------------------+-----------------------------------------------------------------+
| SRAM ``u_bank_p1_b2`` turned from FS to S     | ``macro ...u_bank_p1_b2.u_sram: orient FS -> S``                |
+-----------------------------------------------+-----------------------------------------------------------------+
| pin ``drop_out_code[0]`` moved 0.48 um east   | ``pin drop_out_code[0]: point (1952160 360) -> (1952640 360)``, |
|                                               | ``FAIL 1 signal pin not as in A``                               |
+-----------------------------------------------+-----------------------------------------------------------------+
| statements of ``drop_out_code[10]`` and       | ``order: pin drop_out_code[10] is number 6 in A and 7 in        |
| ``[11]`` swapped in the PINS section          | grade`` and the reverse for ``[11]``, ``FAIL 2 pins out of      |
|                                               | order``                                                         |
+-----------------------------------------------+-----------------------------------------------------------------+
| pin ``cfg_clk`` on Metal4 instead of Metal3   | ``pin cfg_clk: layer Metal3 -> Metal4``                         |
+-----------------------------------------------+-----------------------------------------------------------------+
| one VDD Metal5 strap over the east strip      | ``missing: VDD Metal5 2400 SHAPE STRIPE (2975320 175340)        |
| shifted 2.4 um north                          | (3750300 175340)``, ``new: ...177740...``, ``FAIL the grid      |
|                                               | differs in 2 shapes``                                           |
+-----------------------------------------------+-----------------------------------------------------------------+
| one VDD via from Metal5 to TopMetal1 removed  | ``missing: VDD Metal5 0 SHAPE STRIPE (3695580 175340)           |
|                                               | via5_6_5000_2400_2_5_840_840``, ``FAIL the grid differs in 1    |
|                                               | shape``                                                         |
+-----------------------------------------------+-----------------------------------------------------------------+
| die 0.48 um wider                             | ``die area ( 0 0 ) ( 3764880 941220 ) -> ( 0 0 ) ( 3765360      |
|                                               | 941220 )``, ``FAIL the outline differs in 1 statement``         |
+-----------------------------------------------+-----------------------------------------------------------------+
| PINS section removed                          | ``FAIL grade layout ...: no PINS section``                      |
+-----------------------------------------------+-----------------------------------------------------------------+
| one ``VDD`` pin shape 1 um wider              | ``supply pin VDD: shape missing: TopMetal1 (-78100 -459490)     |
|                                               | (-73100 459490)``, ``shape new: ...``                           |
+-----------------------------------------------+-----------------------------------------------------------------+
| ``drop_out_code[10]`` and ``[11]`` trade      | one ``point`` line for each, ``FAIL 2 signal pins not as in A`` |
| places                                        |                                                                 |
+-----------------------------------------------+-----------------------------------------------------------------+
| ``test_mode`` placed at ``( 360 2977x0 )``    | ``FAIL grade layout ...: unread numbers in pin test_mode: 360   |
|                                               | 2977x0``                                                        |
+-----------------------------------------------+-----------------------------------------------------------------+
| DEF cut off inside SPECIALNETS                | ``FAIL grade layout ...: section SPECIALNETS has no END``       |
+-----------------------------------------------+-----------------------------------------------------------------+
| missing file; A's DEF given as both layouts   | ``cannot read: No such file or directory``; ``FAIL both layouts |
|                                               | are build/flow/6_final.def``                                    |
+-----------------------------------------------+-----------------------------------------------------------------+

``checks-grade`` with a grade folder that holds no layout printed ``No layout
of the grade at ...`` and failed. ``power-check`` with a configuration file
that does not exist failed on the missing file. The other checks are those
of ``make checks``, whose bad inputs the record "Checks of our own on the
placed and routed layouts" lists.

Not run or open
---------------

* The layout of 01:40 is the grade's final layout ``g130-route-4``. A later
  layout needs ``make checks-grade`` again.
* ``b-limits`` timed the grade on the parasitics that the flow writes beside
  the DEF. The grade's whole sign-off run ``g130-whole-1`` read the same
  layout, and sign-off remains the judge of timing.
* ``floorplan-compare`` does not compare standard cells, signal routing, the
  Metal1 rails or the vias below Via4, placement blockages, macro halos,
  regions or the global-routing grid. We compared the blockages, halos and
  grid by hand and found them equal to A's. The loop cluster's region
  differs, because the flow sizes it from the grade's own cell area.
* ``make checks`` and ``make checks-b`` were not run again for this record.
  Their commands were compared in a dry run only, and the release run
  ``release-4`` runs them.

Final layout
------------

The copy above is the grade's final layout ``g130-route-4`` (the same MD5,
906bf166). ``make checks-grade`` ran again on it in ``build/flow_130``
itself, after the flow had stopped (1 minute 50 seconds), with the same
results:

+-----------------------+---------------------------------------------------------+
| Check                 | ``g130-route-4``                                        |
+=======================+=========================================================+
| ``scan-sim``          | 4 chains shift 5,160 cycles each, PASS                  |
+-----------------------+---------------------------------------------------------+
| ``xcheck``            | 6 control outputs known from reset, PASS                |
+-----------------------+---------------------------------------------------------+
| ``hold-share``        | 0.30%, PASS                                             |
+-----------------------+---------------------------------------------------------+
| ``b-limits``          | 0 hold endpoints below zero, 0 nets above 1.0 ns, PASS  |
+-----------------------+---------------------------------------------------------+
| ``grade-utilization`` | 54.0% after global placement, 55.1% final (A 53.6% and  |
|                       | 54.7%)                                                  |
+-----------------------+---------------------------------------------------------+
| ``power-check``       | 891 sources match, PASS                                 |
+-----------------------+---------------------------------------------------------+
| ``floorplan-compare`` | outline, macros, pins and grid are those of A, PASS     |
+-----------------------+---------------------------------------------------------+

Release 1.3 layout
------------------

``make checks-grade`` ran on ``g130-route-8`` in ``build/flow_130`` with the
parasitics of ``g130-whole-2``, and every check passed: four chains shift
5,160 cycles each, six control outputs known from reset, hold share 0.13%,
no hold endpoint below zero and no net above 1.0 ns, 54.0% utilization after
global placement and 55.1% final, 891 power sources that match the DEF, and
outline, macros, pins and grid equal to A's. ``make clock-report-130`` passed
as well.

The clock report now lists each SRAM clock pin's lead over the mean arrival
of its own capture registers (the registers behind the gate
``u_capture_gate.u_gate`` beside the macro), and where the layout sets
``SRAM_CLOCK_LEAD`` it fails at slow on a pin with less. It was seen to fail
on bad inputs:

* The clock listings of ``g130-route-2`` (in ``build/checks_130/clocks``)
  gave ``FAIL slow: u_line_buffer.u_bank_p0_b1.u_sram leads its capture
  registers by 0.144 ns, under 0.200 ns``, and the same for p1_b0 (0.168 ns)
  and p1_b1 (0.115 ns).
* ``g130-route-8``'s listings with a lead of 0.3 ns failed on p0_b1, p0_b2,
  p0_b3 and p1_b3 (0.277 to 0.292 ns).
* A capture gate that matches no register (``--capture-gate u_nothing``)
  failed on every macro with ``no capture register behind ...``.
