place-1: first placement on the designed floorplan
===================================================

Commit 89372e7, ``make flow-ci`` from synthesis to detailed placement, 8
threads, about 20 s. The netlist is the first synthesis at ``N_COMB`` = 10
(32,392 logic cells).

Floorplan and placement
-----------------------

The outline came out at 3,764.88 x 941.22 um (4.000:1) for 53% on the plan's
basis, with 609,718 um2 of standard cells after the scan swap and 1,200,819
um2 of SRAM. That is 0.61 mm2 of cells against the plan's estimate of 0.54, so
the center channel is 597 um wide instead of about 480, and the band between
the strips 536 um.

+---------------------------------------------+-------------+
| Figure                                      | Value       |
+=============================================+=============+
| Utilization, plan's basis, after global     | 53.6%       |
| placement                                   |             |
+---------------------------------------------+-------------+
| Utilization as placed, after repair         | 54.1%       |
+---------------------------------------------+-------------+
| Scan flops, chains                          | 5,126 in    |
|                                             | 1,282 /     |
|                                             | 1,282 /     |
|                                             | 1,282 /     |
|                                             | 1,280       |
+---------------------------------------------+-------------+
| Pins north, south, west                     | 53, 17, 89  |
+---------------------------------------------+-------------+

Timing
------

Slow corner, estimated placement parasitics, ideal clocks, 5% OCV and the
specification's uncertainties:

::

    Setup WNS (slow): 1.025 ns
    tns max 0.000
    worst slack min 0.112

The worst setup path is the recovery check from the pixel reset synchronizer
to a bank's falling-edge enable register, through a long buffer chain. The
worst data path is the SRAM read capture. The loop stages, estimated at -1.28
ns by synthesis on the L2 adder tree, were met after placement and repair.

Hold at every SRAM input pin (576 pins), from the falling-edge launch
registers of DR6:

+--------+-------------------------+
| Corner | Worst hold slack        |
+========+=========================+
| slow   | +3.68 ns                |
+--------+-------------------------+
| fast   | +4.08 ns                |
+--------+-------------------------+

Checks seen to fail
-------------------

The floorplan check (``flow/check_floorplan.py``) exited 1 on a DEF with bank
p0_b2 flipped to MX, on a west pin moved to the east edge, on a DEF without
the blockages between the macros, and on one flop left unswapped. A
constraints file naming a port that does not exist stopped global placement.
An illegal macro and an unconnected supply pin stop the detailed placement
stage, which runs the placement and grid checks, but no bad input was built
for those two.

Not run
-------

Clock trees, routing and sign-off (see the later records).
