reset-race: the reset_race miss and the short pixel resets
===========================================================

Release 1.0's bench run ``reset_race`` failed in the project's simulator and
passed in Verilator under sign-off:

.. code-block:: text

   ERROR at 77133.0 ns: reg_ack rose on cfg_clk edge 3 of the pixel reset
   ERROR at 77153.0 ns: reg_ack high during the pixel reset
   ERROR at 89173.0 ns: reg_ack high during the pixel reset
   reset race: 100 writes made again after the reset, 140 acknowledged before it

The runs below were made on commit f2843d4 (``race-1``), on the RTL and on
A's final netlist of ``rebuild-2`` (DEF sha256 e54eca16...), by ``make
race-repro``. Each runs iteration 100 of ``reset_race`` alone
(``+race_only=100 +race_phase_ps=3305``): its write starts 3.305 ns after a
rising edge of pix_clk, as in the whole run, and the reset falls 100 ns after
the request at 1 ns precision and 100.25 ns after it at 1 ps.

Results
-------

+-----------------------+------------+------------------+------------------------------------------+
| Simulator             | Design     | Precision        | Iteration 100                            |
+=======================+============+==================+==========================================+
| project's simulator   | RTL        | 1 ns (its own    | fails: ``reg_ack`` on edge 3 at 653 ns,  |
|                       |            | default)         | reset on a clock edge at 613 ns          |
+-----------------------+------------+------------------+------------------------------------------+
| project's simulator   | A netlist  | 1 ns             | fails, the same lines                    |
+-----------------------+------------+------------------+------------------------------------------+
| Verilator             | RTL        | 1 ns             | fails, the same lines                    |
+-----------------------+------------+------------------+------------------------------------------+
| Verilator             | A netlist  | 1 ns             | fails, the same lines                    |
+-----------------------+------------+------------------+------------------------------------------+
| project's simulator   | RTL        | 1 ps (the bench's| passes; acknowledged on edge 2           |
|                       |            | own now)         |                                          |
+-----------------------+------------+------------------+------------------------------------------+
| project's simulator   | A netlist  | 1 ps             | passes, the same lines                   |
+-----------------------+------------+------------------+------------------------------------------+
| Verilator             | RTL        | 1 ps (sign-off's)| passes, the same lines                   |
+-----------------------+------------+------------------+------------------------------------------+
| Verilator             | A netlist  | 1 ps             | passes, the same lines                   |
+-----------------------+------------+------------------+------------------------------------------+

The 1 ns runs also show the bench's new check (``a reset changed in the same
time step as a clock edge``). The whole ``reset_race`` of the released bench
fails in Verilator at 1 ns with the same three errors at the same times as in
the project's simulator.

Waves
-----

The project's simulator on the RTL at 1 ns. The columns are ``cfg_clk``,
``pix_clk``, ``pix_rst_n``, the bench's count of reset edges, both stages of
the pixel reset synchronizer (``psync``), of the abort reset synchronizer
(``arsync``) and of the abort synchronizer (``async``), ``reg_req``, the
bridge's ``xfer_req`` (``request``), both stages of the pixel side's request
synchronizer (``rsync``), the pixel side's acknowledge, both stages of the
bridge's acknowledge synchronizer (``ksync``), the bridge state (1 request,
2 and 3 confirm, 4 done) and ``reg_ack``:

.. code-block:: text

   time (ns)  cfg pix rst_n edges psync1 psync2 arsync1 arsync2 async1 async2 reg_req request rsync1 rsync2 pix_ack ksync1 ksync2 state reg_ack
     583.000    0   1     1     0      1      1       1       1      1      1       1       1      1      1       1      1      0     1       0
     593.000    1   0     1     0      1      1       1       1      1      1       1       1      1      1       1      1      1     1       0
     613.000    1   1     0     1      0      0       0       0      1      1       1       0      0      0       0      1      1     2       0
     633.000    1   0     0     2      0      0       0       0      0      1       1       0      0      0       0      0      1     3       0
     653.000    1   1     0     3      0      0       0       0      0      0       1       0      0      0       0      0      0     4       1
     673.000    1   0     0     4      0      0       0       0      0      0       0       0      0      0       0      0      0     0       0
     693.000    1   1     0     5      0      0       0       0      0      0       0       0      0      0       0      0      0     0       0

At 613 ns ``pix_rst_n`` falls in the time step of a ``cfg_clk`` edge. The
abort synchronizer's first stage keeps its 1 through that edge, so the design
takes it as an edge before the reset, while the bench's count, made after the
fall, takes it as the first edge. The first stage falls at 633 ns and the
second at 653 ns, the design's first and second edges, and the bridge raises
``reg_ack`` at 653 ns, the design's second edge and the bench's third. The
abort then clears it at 673 ns. The netlist at 1 ns gives the same table in
both simulators.

Verilator on A's netlist at 1 ps, the same iteration:

.. code-block:: text

   time (ns)  cfg pix rst_n edges psync1 psync2 arsync1 arsync2 async1 async2 reg_req request rsync1 rsync2 pix_ack ksync1 ksync2 state reg_ack
    2383.704    0   0     1     0      1      1       1       1      1      1       1       1      1      1       1      1      0     1       0
    2393.100    1   0     1     0      1      1       1       1      1      1       1       1      1      1       1      1      1     1       0
    2413.100    1   0     1     0      1      1       1       1      1      1       1       0      1      1       1      1      1     2       0
    2413.350    1   0     0     0      0      0       0       0      1      1       1       0      0      0       0      1      1     2       0
    2433.100    1   1     0     1      0      0       0       0      0      1       1       0      0      0       0      0      1     3       0
    2453.100    1   1     0     2      0      0       0       0      0      0       1       0      0      0       0      0      0     4       1
    2473.100    1   0     0     3      0      0       0       0      0      0       0       0      0      0       0      0      0     0       0
    2493.100    1   1     0     4      0      0       0       0      0      0       0       0      0      0       0      0      0     0       0

The reset falls 0.25 ns after the edge at 2413.100 ns, and the design and the
bench count the edge at 2433.100 ns as the first. ``reg_ack`` rises on the
second and falls on the third. The project's simulator on the RTL and the
netlist at 1 ps gives the same table.

Fix
---

The bench sets ``timeunit 1ns`` and ``timeprecision 1ps`` and fails a run in
which either reset changes in the same time step as a rising edge of either
clock. ``make bench-sims`` then ran all eleven runs on the RTL in both
simulators (``bench-1``, commit f2843d4): each passes in both and prints the
same lines (244 lines in ``reset_race``). In the project's simulator the
eleven runs also pass on the final netlists of A (``rebuild-2``) and B
(``eco-b-3``).

The copy of the bridge in ``tests/mutants/bridge_late_abort.patch`` takes the
abort one ``cfg_clk`` cycle late. ``make broken-copies`` ran the fixed bench
on it:

.. code-block:: text

   ERROR at 64673.1 ns: reg_ack rose on cfg_clk edge 3 of the pixel reset
   ERROR at 13813.1 ns: short write reset of 20.000 ns at 84.000 ns: acknowledged 140.000 ns after the request (cfg_clk edge 3 of the reset), then read 00000000, expected 72877baf
   FAIL reset_race.log: BENCH FAIL and BENCH FAIL

The comparison also failed on a copy of the project's simulator's logs with
one word of iteration 17 changed, and on a missing log:

.. code-block:: text

   FAIL test=reset_race.log: the logs part at bench line 19
   FAIL test=regs.log: [Errno 2] No such file or directory: '/tmp/cmpbad/test=regs.log'

Short pixel resets
------------------

``short_reset`` (commit f2843d4) passed in both simulators and, in the
project's simulator, on the final netlists of A and B. Its lines, alike in
every run:

.. code-block:: text

   short reset of 20.000 ns over a write: 18 acknowledged before it, 5 on its first two cfg_clk edges, 21 made after it
   short reset of 20.000 ns over a read: 18 acknowledged before it, 5 on its first two cfg_clk edges, 21 made after it
   short reset of 20.000 ns over an APPLY: 18 acknowledged before it, 5 on its first two cfg_clk edges, 21 made after it
   short reset of 40.000 ns over a write: 18 acknowledged before it, 5 on its first two cfg_clk edges, 21 made after it
   short reset of 40.000 ns over a read: 18 acknowledged before it, 5 on its first two cfg_clk edges, 21 made after it
   short reset of 40.000 ns over an APPLY: 18 acknowledged before it, 5 on its first two cfg_clk edges, 21 made after it
   short reset of 60.000 ns over a write: 18 acknowledged before it, 5 on its first two cfg_clk edges, 21 made after it
   short reset of 60.000 ns over a read: 18 acknowledged before it, 5 on its first two cfg_clk edges, 21 made after it
   short reset of 60.000 ns over an APPLY: 18 acknowledged before it, 5 on its first two cfg_clk edges, 21 made after it
   short reset of 5.000 ns over a write: 18 acknowledged before it, 5 on its first two cfg_clk edges, 21 made after it
   short reset of 5.000 ns over a read: 18 acknowledged before it, 5 on its first two cfg_clk edges, 21 made after it
   short reset of 5.000 ns over an APPLY: 18 acknowledged before it, 5 on its first two cfg_clk edges, 21 made after it

Sign-off's function checks on the same commit (``function-1``, ``--only
lock,design,bench,coverage,mutants``): 15 of 15 bench items, coverage 100% of
lines and branches, mutants 100% and 90% in control logic, as before.

Not checked
-----------

* The bench cannot see that an access was made twice around a short reset.
* The cfg reset is not run at its 5 ns minimum.
* Verilator runs a netlist only in ``make race-repro``. Sign-off's gate-level
  simulation runs the whole bench on the netlists.
