Building and testing
====================

Regulus-HT builds from its own checkout with make, the installed tools and
the IHP SG13G2 PDK under ``$PDK_ROOT``. Every level is built into its own
folder under ``build/``: A into ``build/flow``, B into ``build/flow_b``, C
into ``build/flow_c``, the 130 MHz grade into ``build/flow_130``, D into
``build/flow_d``, D1 into ``build/flow_d1`` (a copy of D's final files, since
D1's RTL is D's) and D2 into ``build/flow_d2``.

Continuous integration
----------------------

``make ci`` is the test command, which CI runs on every landing. It runs
seven lanes side by side:

* The function lane runs the model's self-test, checks the committed
  vectors against the model, and runs sign-off's function checks (lock,
  design, bench, coverage, mutants), the bench in both simulators at
  8.695 ns and 7.692 ns, the mutant proofs, the register access checks at
  both periods, and the ENABLE-fall test on the RTL of every level with its
  unmended copies, which must fail.
* The layout lane builds A through placement with the floorplan and early
  checks and on to GDS, proves the final netlist equal to the RTL, and runs
  the own checks, the hand-off views, sign-off's layout checks (all but DRC,
  LVS and gate-level simulation), the path-group and clock reports, and the
  layer comparison's bad inputs on A's GDS.
* Once A's GDS is built, the third lane builds B by the ECO, judges its
  timing and limits on sign-off's extraction, and runs its proof against A,
  its own checks and sign-off's layout checks with the frozen comparison.
  After B it builds C by its ECO on B's layout and runs sign-off's early
  checks on C's final DEF. Beside it, the 130 MHz grade runs its bench at
  7.692 ns, is placed with its own settings, and gets sign-off's early
  checks, the floorplan comparison with A and scan shift through its four
  chains.
* The C lane applies C's patch and runs sign-off's bench on C's RTL, the
  access checks of C at both periods, the held-request test and its broken
  copies, the late-host case of C's checker, the slow host of DR30, the
  proof of the patched RTL
  against the released RTL and the proofs of C's equivalent own mutants.
* The D lane applies D's patch and runs sign-off's bench on D's RTL, the
  bench in both simulators, the bank-boundary test with its broken copies
  and the proofs and tests that settle sign-off's surviving mutants of D. It
  then places D with the floorplan check and sign-off's early checks under
  D's and D1's limits, since D1's placement is D's, and places D2 with D's
  pins, runs the floorplan check with D2's settings and sign-off's early
  checks on D2's placed DEF.
* The D1 lane copies D's RTL as D1's and runs sign-off's bench on it, the
  bench in both simulators, D1's access checks and their bad inputs, the
  held-request test on D1's RTL, the slow-host groups on D's and A's RTL and
  their bad inputs without the wait, which must fail, and the register-port
  proof with its bad inputs.
* The D2 lane applies D2's patch and runs sign-off's bench on it, and the
  proof of D2's register file against D1's with its bad inputs.

Every step runs even when an earlier one failed, and the last line counts
the steps that passed.

Sign-off
--------

``make signoff`` rebuilds A, B, C, the 130 MHz grade, D, D1 and D2 from a
clean checkout, runs the whole sign-off of each and the own checks on each,
and passes only if all seven pass. The own checks are:

* for A, ``make checks``
* for B, its proof against A and ``make checks-b``
* for C, its proof against the patched RTL, ``make checks-c`` and the
  register-port proof across a pixel-reset abort (``tag-abort-proof-c``)
* for the grade, ``make checks-grade`` and its clock report
* for D, its proof against its RTL, ``make checks-d``, the register-port
  proof (``tag-abort-proof-d``) and the proof of ``collision_buffer_only``
* for D1, its proof against its RTL, ``make checks-d1`` and the
  register-port proof ``port-proof-d1``
* for D2, its proof against its RTL, the proof of its register file against
  D1's (``rtl-proof-d2``), ``make checks-d2`` and the register-port proof
  ``port-proof-d2``

It runs outside CI. Run records in ``runs/`` give its time on each release.

Make targets
------------

Any target with ``-130`` appended runs with the 130 MHz grade's settings
into ``build/flow_130``, and any flow or check target with ``-d`` appended
runs with D's settings into ``build/flow_d``. ``make bench-sims`` takes
``BENCH_PERIOD=7.692`` for the grade's period. A listed miss fails while its
fault stays (Open items).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Targets
   * - A
     - ``synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``gds``,
       ``picture``, ``check-floorplan``, ``equiv``, ``checks``,
       ``path-groups``, ``clock-report``, ``handoff``, ``proof-retime``,
       ``mutant-proofs``, ``select-checks``, ``broken-copies``,
       ``access-checks``, ``access-checks-broken``, ``bench-sims``,
       ``race-repro``, and ``access-cfg-hold``, a listed miss that fails on
       DR18
   * - B
     - ``eco``, ``gds-b``, ``equiv-b``, ``checks-b``, ``handoff-b``,
       ``eco-check``
   * - C
     - ``c-rtl``, ``synth-c``, ``eco-c``, ``gds-c``, ``picture-c``,
       ``proof-c``, ``proof-c-released``, ``proof-c-bad``, ``checks-c``,
       ``handoff-c``, ``access-checks-c``, ``held-request-c``,
       ``held-request-broken``, ``held-request-late-host``, ``bench-c``,
       ``bench-c-netlist``, ``mutants-c``, ``mutant-proofs-c``,
       ``mutant-proofs-c-bad``, ``tag-abort-proof-c``,
       ``tag-abort-proof-c-bad``, and ``held-request-slow-host``, a listed
       miss that fails on DR30
   * - 130 MHz grade
     - ``gds-130``, ``handoff-130``, ``equiv-130
       EQUIV_NETLIST=build/flow_130/6_final.v``, ``path-groups-130``,
       ``clock-report-130``, and ``checks-grade`` and ``floorplan-compare``,
       which check the grade against A
   * - D
     - ``d-rtl``, ``synth-d``, ``gds-d``, ``check-floorplan-d``,
       ``handoff-d``, ``path-groups-d``, ``clock-report-d``,
       ``routed-picture-d``, ``checks-d``, ``proof-d``, ``proof-d-c``,
       ``proof-d-bad``, ``bench-d``, ``bench-d-netlist``,
       ``access-checks-d``, ``held-request-d``, ``held-request-broken-d``,
       ``mutants-d``, ``bank-boundary-d``, ``bank-boundary-broken-d``,
       ``mutant-proofs-d``, ``mutant-proofs-d-bad``, ``survivors-d``,
       ``tag-abort-proof-d``, ``spare-distance-d``,
       ``spare-distance-d-bad``
   * - D1
     - ``d1-rtl``, ``synth-d1``, ``gds-d1`` (a copy of D's layout),
       ``checks-d1`` (with ``same-layout-d1``), ``path-groups-d1``,
       ``handoff-d1``, ``proof-d1``, ``proof-d1-bad``, ``port-proof-d1``,
       ``port-proof-d1-bad``, ``bench-d1``, ``bench-d1-netlist``,
       ``access-checks-d1``, ``access-checks-d1-bad``, ``held-request-d1``,
       ``held-request-d1-netlist``, ``held-request-missed-ack-d1``,
       ``mutants-d1``, ``enable-fall-d1``, ``layer-compare-d1`` and
       ``layer-compare-bad`` (the layer comparison, whose bad inputs CI
       runs on A's GDS); on D, ``held-request-d-netlist`` (C's groups on
       D's netlist), ``held-request-slow-host-d`` and
       ``held-request-slow-host-d-netlist``; on A,
       ``held-request-slow-host-a``; and ``held-request-slow-host-bad``,
       which passes only if the slow-host group fails on A's, C's and D's
       bridges without the wait
   * - D's survivor ``collision_buffer_only``
     - ``port-compare-d-collision``, ``port-compare-d-collision-bad``,
       ``mutant-proof-collision-d``, ``mutant-proof-collision-d-bad``

Tools
-----

Besides the sign-off command, synthesis, place and route, simulation and
equivalence run through the make variables of ``tools/tools.mk``, and the
notes in ``tools/`` name the tools, their versions and which one runs each
step. Open tools do the rest. OpenROAD draws the pictures,
extracts the hand-off parasitics and times the B readiness count, and
KLayout merges the GDS. SymbiYosys proves the select's retiming, mutant 94
(and its copy 92 in D) and C's own equivalent mutants. The bench runs in
Verilator, as sign-off runs it, as well as in the project's simulator.

Layout of the repository
------------------------

+-----------------------------+------------------------------------------------------+
| Folder or file              | Contents                                             |
+=============================+======================================================+
| ``doc/``                    | plan and specification, interface, design review,    |
|                             | verification and integration notes, release notes,   |
|                             | open items and these notes                           |
+-----------------------------+------------------------------------------------------+
| ``rtl/``                    | SystemVerilog, one module per file                   |
+-----------------------------+------------------------------------------------------+
| ``tb/``, ``tests/cases/``   | testbench and its generated vectors                  |
+-----------------------------+------------------------------------------------------+
| ``tests/mutants/``          | mutant patches and proof harnesses                   |
+-----------------------------+------------------------------------------------------+
| ``model/``                  | reference model, vector generator, model self-test   |
+-----------------------------+------------------------------------------------------+
| ``constraints/``            | one SDC per mode, for A, B, C, the 130 MHz grade and |
|                             | D                                                    |
+-----------------------------+------------------------------------------------------+
| ``flow/``                   | layout scripts by stage and their settings           |
|                             | (``config.mk`` for A, ``config_130.mk`` for the      |
|                             | grade, ``config_d.mk`` for D)                        |
+-----------------------------+------------------------------------------------------+
| ``eco/``                    | the B stepping's ECO stage, and in ``eco/c/`` the C  |
|                             | stepping's RTL patch, ECO stages, tests, broken      |
|                             | copies and proof inputs                              |
+-----------------------------+------------------------------------------------------+
| ``signoff/``                | sign-off configurations of A, B, C, the grade and D  |
|                             | and the specification's limits                       |
+-----------------------------+------------------------------------------------------+
| ``d/``                      | derivative D's RTL patch, make targets, model list,  |
|                             | bank-boundary test, broken copies, mutants and proof |
|                             | inputs                                               |
+-----------------------------+------------------------------------------------------+
| ``runs/``                   | run table, run records and layout pictures           |
+-----------------------------+------------------------------------------------------+
| ``scripts/``                | the project's own checks and reports on the layout   |
+-----------------------------+------------------------------------------------------+
| ``proof/``                  | the retiming proof's first stage split               |
+-----------------------------+------------------------------------------------------+
| ``handoff.mk``              | hand-off views for chip integration                  |
+-----------------------------+------------------------------------------------------+
| ``grade_130.mk``,           | the 130 MHz grade's make targets and design file     |
| ``design_130.json``         |                                                      |
+-----------------------------+------------------------------------------------------+
| ``design_c.json``,          | the design files of revision C and derivative D,     |
| ``design_d.json``           | naming their patched RTL                             |
+-----------------------------+------------------------------------------------------+
| ``tools/``                  | tool-specific scripts, make includes and notes       |
+-----------------------------+------------------------------------------------------+

The layout pictures in ``runs/`` are:

+----------------------+------------------------------------------------------------+
| Picture              | Layout                                                     |
+======================+============================================================+
| ``routed.png``       | A routed (run ``rebuild-2``), buffer P0 in the north SRAM  |
|                      | strip and P1 in the south                                  |
+----------------------+------------------------------------------------------------+
| ``routed_130.png``   | the grade routed (run ``g130-route-8``, A's floorplan)     |
+----------------------+------------------------------------------------------------+
| ``routed_d.png``     | D routed (run ``d-3``), two columns of two SRAMs, drawn    |
|                      | without the wires so that its regions, cell groups, macros |
|                      | and pins show                                              |
+----------------------+------------------------------------------------------------+
| ``placed.png``       | A placed (run ``place-1``)                                 |
+----------------------+------------------------------------------------------------+
