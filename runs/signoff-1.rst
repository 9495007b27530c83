signoff-1: first whole sign-off run
===================================

The whole run on ``route-5`` took 37.5 minutes, 2,245 s of it in DRC with
the extra rules (the die is 3.54 mm2). 28 checks passed, among them slack,
clocks, electrical, routing, antenna, grid, ir, drc, lvs, equiv and rtl.
Two did not:

.. code-block:: text

   FAIL  gatesim  0 of 20 items passed
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL,
              after: ERROR at 225727.4 ns: unknown command 7d407277 at 40
   ERROR record   runs/signoff.csv has no row for regulus_ht: run once with --record

``gatesim`` fails alike on the synthesized and on the final netlist, at the
same time in every test. Each log first shows ``BENCH PASS`` (8,256 drop
codes checked in the workload), and then the testbench goes on: its
``finish_run`` task calls ``$finish`` and returns, so the command loop keeps
reading past the end of the command list while the simulation is held open
after ``$finish``. This was a fault of the testbench, not of the netlist,
and the testbench was mended before ``signoff-2`` (commit 3e3f7b8).
``record`` only needs ``--record`` once, which the next whole run has.

+--------------------------------------+------------------------------+
| Figure                               | signoff-1                    |
+======================================+==============================+
| Setup WNS, slow (ns)                 | +0.633                       |
+--------------------------------------+------------------------------+
| Hold WNS, fast (ns)                  | +0.048                       |
+--------------------------------------+------------------------------+
| Clock slew at typical (ps)           | 142.6 (limit 150)            |
+--------------------------------------+------------------------------+
| Port-register skew (ns)              | 0.171 (limit 0.5)            |
+--------------------------------------+------------------------------+
| Static IR drop, VDD / VSS            | 0.145 % / 0.078 % (limit 3)  |
+--------------------------------------+------------------------------+
| Power, workload at typical (mW)      | 29.0                         |
+--------------------------------------+------------------------------+
| DRC markers, router violations       | 0, 0                         |
+--------------------------------------+------------------------------+
| Antenna violations, LVS faults       | 0, 0                         |
+--------------------------------------+------------------------------+
| Cell area (um2), utilization         | 683,149, 54.8 %              |
+--------------------------------------+------------------------------+

The clock slew left only 7.4 ps, so the tree's slew aim went from 0.15 to
0.12 ns at the slow corner in ``route-6``. IR drop is fed at the crossings
of our TopMetal1 straps with the chip's TopMetal2 straps, taken as one VDD
and one VSS strap in every 100 um (441 and 450 points). Density rules were
not checked.
