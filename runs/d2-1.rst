Revision D2 in D's floorplan, d2-1
==================================

Run ``d2-1`` is ``make gds-d2``: D's stage scripts and settings
(``flow/config_d.mk``) with D2's netlist, from synthesis of D2's patched RTL
to GDS (commit 5c99684, DEF sha256 ``0295df3a...``). It took about 2
minutes. Three settings of ``flow/config_d2.mk`` differ from D's: the
results folder, ``PIN_LAYOUT`` and ``GATE_AT_CENTROID``. Its whole sign-off
run ``whole-d2-1`` (``whole-d2-1.txt``) passed 29 of 30 checks and failed
one item of the electrical check, so D2 is not signed off.

Earlier builds
--------------

``d2-0`` was the same flow without the last two settings. It met timing
(setup +0.496 ns at slow), but 155 signal pins stood elsewhere than in
``d-4``, because the pin placer follows the netlist, and the 33 new gates
stood 95 to 435 um from the centroid of their registers. The gates were put
at their centroid in the detailed placement stage, and the clock tree stage
then moved them back to the same places. The tree builder places gates of
its own accord, so the stage now holds the named gates in place while the
tree is built. D2 takes D's pins as the grade takes A's. A later build,
``d2-0b``, opened no gate during reset, and sign-off's bench run ``regs``
read 0 for the line length and the upper limits after power-up (Plan,
Revision D2). That run was stopped, and ``d2-1`` is the build after the fix.

Layout
------

.. image:: routed_d2.png

+----------------------------------------------+-------------------+-------------------+
| Figure                                       | ``d-4`` (D)       | ``d2-1`` (D2)     |
+==============================================+===================+===================+
| Logic cells at synthesis                     | 32,105            | 29,334            |
+----------------------------------------------+-------------------+-------------------+
| Standard-cell area, final                    |                   | 613,447 um2       |
+----------------------------------------------+-------------------+-------------------+
| Utilization, plan's basis and final          | 54.1%, 55.4%      | 53.1%, 54.5%      |
+----------------------------------------------+-------------------+-------------------+
| Hold cells (share of cell area)              | 0.14%             | 0.20%             |
+----------------------------------------------+-------------------+-------------------+
| Scan chains                                  | 1,119 / 1,119 /   | 1,119 / 1,119 /   |
|                                              | 1,119 / 1,118     | 1,119 / 1,119     |
+----------------------------------------------+-------------------+-------------------+
| Gates of the register file, farthest from    |                   | 8.0 um            |
| the centroid of their registers              |                   |                   |
+----------------------------------------------+-------------------+-------------------+

``make floorplan-compare-d2`` passes: outline, rows and tracks, the four
macros, all 159 signal pins in D's order and the grid's 36,226 shapes on
Metal5 and TopMetal1 are ``d-4``'s. ``make checks-d2`` passes in 173 s:
scan shift through every chain, the four-state runs of the RTL and the
netlist, the hold share, the reliability count (no hold endpoint below 0 ps
and no net above 1.0 ns), utilization, the clock report, the power sources
and the two checks above.

Clock tree
----------

Insertion of ``pix_clk`` by branch, from ``make checks-d2``'s clock report on
sign-off's extraction, in ns:

+--------------------------------+-----------+-------------+-------------+
| Registers                      | Count     | Slow, mean  | Fast, mean  |
|                                |           | (min, max)  | (min, max)  |
+================================+===========+=============+=============+
| Staging words (26 gates)       | 718       | 2.261       | 0.934       |
|                                |           | (2.217,     | (0.911,     |
|                                |           | 2.340)      | 0.977)      |
+--------------------------------+-----------+-------------+-------------+
| Working copy (6 gates)         | 718       | 2.263       | 0.937       |
|                                |           | (2.229,     | (0.916,     |
|                                |           | 2.344)      | 0.978)      |
+--------------------------------+-----------+-------------+-------------+
| Read-data hold (1 gate)        | 32        | 2.243       | 0.920       |
+--------------------------------+-----------+-------------+-------------+
| Behind D's gates               | 2,302     | 2.279       | 0.943       |
+--------------------------------+-----------+-------------+-------------+
| Free registers                 | 612       | 2.290       | 0.961       |
+--------------------------------+-----------+-------------+-------------+
| All ``pix_clk`` registers      | 4,382     | 2.275       | 0.943       |
|                                |           | (skew 0.163)| (skew 0.101)|
+--------------------------------+-----------+-------------+-------------+

Every SRAM clock pin leads its capture registers by at least 0.3 ns at slow,
and the loop's skew is at most 0.112 ns.

Path groups
-----------

Worst slack by group at sign-off's extraction, ``make path-groups-d`` on
``d-4`` and ``make path-groups-d2`` on ``d2-1``, in ns:

+-----------------------------------------------+----------+----------+----------+----------+
| Group                                         | Setup,   | Setup,   | Hold,    | Hold,    |
|                                               | D        | D2       | D        | D2       |
+===============================================+==========+==========+==========+==========+
| Loop stage L1                                 | +0.934   | +1.046   | +0.221   | +0.189   |
+-----------------------------------------------+----------+----------+----------+----------+
| Loop stage L2                                 | +0.809   | +0.807   | +0.182   | +0.187   |
+-----------------------------------------------+----------+----------+----------+----------+
| Loop stage L3                                 | +0.821   | +1.030   | +0.208   | +0.136   |
+-----------------------------------------------+----------+----------+----------+----------+
| SRAM read capture                             | +0.720   | +0.750   | +2.359   | +2.341   |
+-----------------------------------------------+----------+----------+----------+----------+
| SRAM inputs, into the falling-edge registers  | +0.681   | +0.883   | +4.563   | +4.564   |
+-----------------------------------------------+----------+----------+----------+----------+
| SRAM inputs, falling-edge registers to SRAM   | +1.299   | +1.924   | +4.151   | +4.182   |
+-----------------------------------------------+----------+----------+----------+----------+
| Pixel ports                                   | +1.382   | +1.593   | +0.102   | +0.080   |
+-----------------------------------------------+----------+----------+----------+----------+
| Drop ports                                    | +1.495   | +2.232   | +0.144   | +0.123   |
+-----------------------------------------------+----------+----------+----------+----------+
| Register port                                 | +6.957   | +6.337   | +0.108   | +0.082   |
+-----------------------------------------------+----------+----------+----------+----------+
| Crossings                                     | +7.241   | +7.438   | +0.116   | +0.142   |
+-----------------------------------------------+----------+----------+----------+----------+
| Recovery and removal                          | +0.715   | +1.108   | +0.226   | +0.312   |
+-----------------------------------------------+----------+----------+----------+----------+
| Scan chains (scan data pins)                  | +0.981   | +0.854   | +0.082   | +0.064   |
+-----------------------------------------------+----------+----------+----------+----------+
| All paths                                     | +0.681   | +0.750   | +0.082   | +0.064   |
+-----------------------------------------------+----------+----------+----------+----------+

Setup gains or holds in every group but the register port, which loses
0.62 ns and keeps 6.3 ns. Hold's worst path is a scan link in both.

Power
-----

Power at the workload and typical corner from sign-off's power check, in
mW. D's figures are those of ``whole-d-5`` on ``d-4``.

+--------------------------+----------+----------+
| Figure                   | D        | D2       |
+==========================+==========+==========+
| Total (``power_mw``)     | 26.445   | 17.234   |
+--------------------------+----------+----------+
| Registers                | 14.422   | 7.280    |
+--------------------------+----------+----------+
| Clock                    | 6.429    | 4.193    |
+--------------------------+----------+----------+
| Logic                    | 4.312    | 4.479    |
+--------------------------+----------+----------+
| SRAMs                    | 1.282    | 1.282    |
+--------------------------+----------+----------+

D2 draws 9.21 mW less than D, against the 8.81 mW that Runs, power-d
estimated for the planned gates, and passes its goal of 22.0 mW. The static
IR drop is 0.032% on VDD and 0.029% on VSS (D 0.034% and 0.032%). By module and
group (Runs, power-d, D2 against D), the register file falls from 9.557 to
0.456 mW and the 33 new gates draw 0.057 mW together.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 114 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_req
   PASS  crossings    9 of 9 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 225 s
   PASS  frozen       6 of 6 items passed, 252 s
   PASS  power        4 of 4 items passed, 285 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL regulus_ht_d2 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The port buffer stage of detailed placement gave D's ``reg_req`` a
``buf_8``. In ``d2-1`` the port's net goes straight to four cells of the
bridge, and the stage's log names no buffer on ``reg_req``: the placer's
own pass buffered 98 inputs against D's 99, and the stage's second pass,
which buffers every input that does not drive a lone buffer, did not list
it either. The cause was not found in this session. The run's figures were
not kept in ``signoff.csv``, because the run failed. Its mutant figures are
28 of 30 and 17 of 20, one below D1's 29 of 30. Among the survivors is a
working copy that is never reset, which the gates' opening during reset
hides (Open items).

Proofs and tests
----------------

All on D2's RTL of commit 5c99684 and the routed netlist of ``d2-1``.

+----------------------------------+------------------------------------------------------+--------+
| Target                           | Result                                               | Time   |
+==================================+======================================================+========+
| ``rtl-proof-d2``                 | D2's register file equal to D1's at every output,    | 21 s   |
|                                  | every other file D1's                                |        |
+----------------------------------+------------------------------------------------------+--------+
| ``rtl-proof-d2-bad``             | gate across two words, late enable and no latch      | 120 s  |
|                                  | fail; so do a changed file and ``scan_en`` high      |        |
+----------------------------------+------------------------------------------------------+--------+
| ``proof-d2``, ``proof-d2-bad``   | equivalent, four boxes compared; an inverted gate    | 309 s, |
|                                  | fails                                                | 71 s   |
+----------------------------------+------------------------------------------------------+--------+
| ``port-proof-d2``                | D1's checks (a) to (c) and six cases reached         | 75 s   |
+----------------------------------+------------------------------------------------------+--------+
| ``bench-d2``,                    | 12 of 12 runs alike in both simulators, on the RTL   | 26 s,  |
| ``bench-d2-netlist``             | and on the netlist                                   | 201 s  |
+----------------------------------+------------------------------------------------------+--------+
| ``access-checks-d2``             | 24 of 24                                             | 20 s   |
+----------------------------------+------------------------------------------------------+--------+
| ``held-request-d2``, ``-netlist``| 45 of 45 runs, 56,165 cases each, ``overlap_wait``   | 60 s,  |
|                                  | included                                             | 163 s  |
+----------------------------------+------------------------------------------------------+--------+
| ``write-read-d2``, ``-d1``,      | 4 of 4 each; both copies with a gate across two      | 5 to   |
| ``-d2-netlist``, ``-d2-bad``     | words fail                                           | 11 s   |
+----------------------------------+------------------------------------------------------+--------+
| ``mutants-d2``                   | 19 of 19 caught                                      | 114 s  |
+----------------------------------+------------------------------------------------------+--------+

Sign-off's coverage on D2 is 100% of 542 lines and 234 branches.

What was not run
----------------

``make handoff-d2`` built D2's hand-off views from ``d2-1`` with sign-off's
extraction, and all their checks pass. Release 1.7's fresh-clone run of
seven levels was not made (Open items).
