bench-placement: resets placed clear of both clocks, and the cfg reset at 5 ns
==============================================================================

Release 1.2's bench failed its own run ``short_reset`` at the 130 MHz grade's
period of 7.692 ns, in both simulators:

.. code-block:: text

   project's simulator:  ERROR at 258548.4 ns: a reset changed in the same time step as a pix_clk edge
   Verilator:            ERROR at 258548.4 ns: a reset changed in the same time step as a clock edge

The failing pulse is the 60 ns pixel reset of the sweep over a read. It falls
at 258,488.35 ns, 0.25 ns off a ``cfg_clk`` edge as the sweep plans it, and
rises at 258,548.35 ns, which is a rising ``pix_clk`` edge (1 ns plus 67,225
half periods of 3.846 ns). The sweep looked only at ``cfg_clk``. Every access
outcome still matched the interface. At 8.695 ns no placement met an edge,
but eight (five in ``short_reset``, three in ``reset_race``) came within 2 to
10 ps of one. The guard catches a shared time step in whichever of its
processes runs second, which is why the two simulators word it differently.

The runs below were made on commit 9cc1bfa with the changes of this record
not yet committed, in ``build/i18_bench``.

Fix
---

Every reset change that the bench makes now waits in one task,
``wait_reset_time``, which moves the change to the first picosecond at or
after its planned time that lies at least 10 ps from every edge of both
clocks, and moves a pulse whole. The clearance is derived in the verification
notes (Stimulus timing). ``git diff 00ac660 -- tb/regulus_ht_tb.sv`` gives 15
hunks, 124 lines added and 18 removed. By the release's line numbers:

* 11 and 102: ``PIX_START`` and ``CFG_START`` name the first steps of the two
  clock generators, which the prediction needs. New variables hold the
  rounded half period of ``pix_clk``, the cfg pulse of ``+cfg_pulse_ns`` and
  the placement counts.
* 131: ``finish_run`` prints the placement line before the verdict, so that
  ``scripts/bench_compare.py`` compares it between the simulators.
* 145: the period is read in MAIN, and ``pix_clk`` waits ``pix_half``, the
  half period rounded to whole picoseconds once. Both simulators already
  rounded the old delay the same way (4.348 ns at 8.695 ns, 3.846 ns at
  7.692 ns), so every clock edge stays where it was. The prediction needs
  the rounded value, because the ideal period drifts from the generator by
  1 ps a cycle at 8.695 ns.
* 421: the new section RESET PLACEMENT, with the clearance, the distance to
  the nearest edge of a grid, and ``wait_reset_time``, which also counts the
  placements and the largest move.
* 514, 602, 669, 776, 1078 and 1087: each delay before a reset change
  (``pixel_reset``, ``reset_race``, ``short_pulse``, ``stopped_reset``, the
  cold start of ``reset_pix`` and the start-up releases) becomes a call of
  ``wait_reset_time`` with the same delay and the pulse's length.
* 533: ``cfg_cut`` and ``cfg_reset`` are placed the same way and take their
  length from ``+cfg_pulse_ns`` when it is given. The new task ``cfg_alone``
  cuts writes with cfg resets while no pixels flow (below).
* 1021, 1054 and 1104: MAIN reads the period and ``+cfg_pulse_ns``, rounds
  the half period, clears the counts, and runs ``cfg_alone`` before the
  command files when ``+cfg_pulse_ns`` is given.

The guard (STIMULUS TIMING) is unchanged.

Placements moved
----------------

From the placement line of each run, the same in both simulators:

+-----------------------------------+--------------------------+--------------------------+
| Run                               | 8.695 ns                 | 7.692 ns                 |
+===================================+==========================+==========================+
| ``workload``, ``stalls`` (both),  | 0 of 2                   | 0 of 2                   |
| ``regs``, ``pages``, ``apply``,   |                          |                          |
| ``flags``                         |                          |                          |
+-----------------------------------+--------------------------+--------------------------+
| ``reset_pix``                     | 0 of 6                   | 0 of 6                   |
+-----------------------------------+--------------------------+--------------------------+
| ``reset_cfg``                     | 0 of 15                  | 0 of 15                  |
+-----------------------------------+--------------------------+--------------------------+
| ``reset_race``                    | 3 of 242, at most 17 ps  | 3 of 242, at most 9 ps   |
+-----------------------------------+--------------------------+--------------------------+
| ``short_reset``                   | 5 of 530, at most 13 ps  | 6 of 530, at most 21 ps  |
+-----------------------------------+--------------------------+--------------------------+
| ``reset_cfg`` ``+cfg_pulse_ns=5`` | 1 of 50, 2 ps            | 1 of 50, 4 ps            |
+-----------------------------------+--------------------------+--------------------------+

Every moved placement had its fall or its rise within 10 ps of a ``pix_clk``
edge. None was near a ``cfg_clk`` edge, since every planned offset from one is
at least 0.25 ns. At 7.692 ns the failing pulse moved by 11 ps and now rises
at 258,548.361 ns. A change planned just before an edge is moved past it, so
a move can exceed the clearance (21 ps for the 60 ns pulse planned at
239,068.35 ns, 10 ps before a falling ``pix_clk`` edge). The sweeps kept
their counts at both periods:
``reset race: 100 writes made again after the reset, 140 acknowledged before
it``, and 18, 5 and 21 in each of the twelve lines of ``short_reset``. Of
the lines that release 1.2's bench printed, only the reset offsets of three
``reset_race`` iterations changed, by the moves (179, 199 and 231 at
8.695 ns, 35, 189 and 218 at 7.692 ns).

The cfg reset at 5 ns
---------------------

The new run ``reset_cfg`` with ``+cfg_pulse_ns=5`` reuses the command files
of ``reset_cfg`` and makes every cfg reset 5 ns long. Before the command
files it cuts 35 writes with no pixel traffic, the reset falling 0.5 to
238.5 ns after the request in 7 ns steps, each followed by a read in the
first ``cfg_clk`` cycle after the reset. The command files then cut 12 writes
and give one cfg reset with no access, all while a page of 4,200 pixels runs.
Every outcome matched the interface, at both periods and in both simulators:

.. code-block:: text

   cfg resets of 5.000 ns alone over 35 writes: 31 made (12 acknowledged before the reset), 4 not made
   4716 pixels taken, 4716 drop codes checked
   cut writes: 5 made, 7 not made              (8.695 ns; 6 and 6 at 7.692 ns)

No design fault was found. ``reg_ack`` was low 1 ns after every fall and
never rose during a reset, every access after a reset completed, and no cut
write read back other than whole.

Broken copy
-----------

``tests/mutants/bench_edge_placement.patch`` sets the clearance to zero, which
gives back release 1.2's placement, as the copy's own line shows.
``make broken-copies`` applies it to a copy of ``tb/`` and runs
``short_reset`` at 7.692 ns in the project's simulator:

.. code-block:: text

   ERROR at 258548.4 ns: a reset changed in the same time step as a pix_clk edge
   reset placements: 0 of 530 moved clear of the clock edges, by at most 0.000 ns
   BENCH FAIL

The whole target passed, with the other copies failing as before.

Results
-------

``make bench-sims`` (both simulators, RTL):

+----------------------------+---------------------------+---------------------------+
| Bench                      | 8.695 ns                  | 7.692 ns                  |
+============================+===========================+===========================+
| Release 1.2                | 11 of 11 pass, lines      | 10 of 11 pass,            |
|                            | alike                     | ``short_reset`` fails in  |
|                            |                           | both                      |
+----------------------------+---------------------------+---------------------------+
| This bench                 | 12 of 12 pass, lines      | 12 of 12 pass, lines      |
|                            | alike                     | alike                     |
+----------------------------+---------------------------+---------------------------+

Sign-off, each with ``-j 4`` and its own ``--out`` under ``build/i18_bench``:

+-----------------------------------------+-----------------------------------------------+
| Run                                     | Result                                        |
+=========================================+===============================================+
| A, ``--only                             | ``SIGNOFF PARTIAL``, all five passed. Bench   |
| lock,design,bench,coverage,mutants``    | 12 of 12 runs (2.26 s in Verilator),          |
| (``so_a``)                              | coverage 495 of 495 lines and 219 of 219      |
|                                         | branches, mutants 30 of 30 (1 proved          |
|                                         | equivalent, 3 set aside), control logic 18 of |
|                                         | 20 (survivors 94 and 109, as before)          |
+-----------------------------------------+-----------------------------------------------+
| Grade, the same checks (``so_130``)     | ``SIGNOFF FAIL``. Lock and design passed.     |
|                                         | Bench 12 of 12 runs (2.92 s), coverage 100%   |
|                                         | and 100%, mutants 30 of 30 and 18 of 20 all   |
|                                         | passed. Bench, coverage and mutants each      |
|                                         | failed only on the row of ``tb/pending``      |
|                                         | that no longer matches a failure (``nothing   |
|                                         | fails under the pending row ...: remove the   |
|                                         | row``)                                        |
+-----------------------------------------+-----------------------------------------------+
| Grade, ``--only gatesim``               | ``SIGNOFF FAIL``. All 24 run items passed     |
| (``so_130_gatesim``)                    | (12 runs on ``build/synth_130`` and on        |
|                                         | ``build/flow_130/6_final.v``, each from three |
|                                         | random starts and all ones). The pending row  |
|                                         | for ``short_reset`` failed as above           |
+-----------------------------------------+-----------------------------------------------+
| A, ``--only gatesim`` (``so_a_gatesim``)| 24 of 24 passed                               |
+-----------------------------------------+-----------------------------------------------+
| B, ``--only gatesim`` (``so_b_gatesim``)| 24 of 24 passed                               |
+-----------------------------------------+-----------------------------------------------+

The grade's four rows left ``tb/pending`` in the same commit as the bench
(the locked list holds only its ``*`` row, and ``signoff lock`` passes). The
grade's whole run ``g130-whole-2`` and the release run ``release-5`` then
ended in ``SIGNOFF PASS`` with bench, coverage, mutants and gate-level
simulation counted at 7.692 ns.

``make select-checks`` passed its six runs with the changed bench, and ``make
race-repro`` printed the same lines as release 1.2's bench for iteration 100
(passing at 1 ps, failing at 1 ns on the RTL and on A's netlist in both
simulators). At 1 ns the bench's own precision is overridden, so the
placement cannot help there, which is what that target shows.

Not run or not checked
----------------------

* No whole sign-off and not ``make ci`` for this record. They ran later on
  the committed bench (``g130-whole-2``, ``release-5``).
* Gate-level simulation with cell delays. The clearance is derived for
  zero-delay simulation only.
* The cfg reset at 5 ns in mid-traffic is run only at the 13 points of
  ``reset_cfg``'s command files, which are locked.
* Periods other than 8.695 and 7.692 ns were not run. The placement takes
  the period from ``+period_ns``.
