route-1: the grid walls off vertical routing
============================================

The first global route after the tree stopped with congestion (GRT-0116),
although the whole die used under a quarter of its tracks:

.. code-block:: text

   [INFO GRT-1286] Routing has little room in the area from (0.0, 194.4) to
   (1576.8, 741.6) um: 1298 nets must cross its edge ...
   Metal2  330556  76928  23.27%  0 /  7 /  9572
   Metal4  502549 108695  21.63%  0 /  9 / 14245

The congestion report put the overflow on vertical edges only, spread over
the whole band, in gcell rows about 53 um apart with ``capacity:0``. That is
the pitch of the Metal5 straps over the band. The grid joined each strap to
the rail under it with one via stack along the strap's whole length
(``via1_2_3744480_440_1_9133_410_410`` and its Metal2 to Metal4 twins, ten of
them across the core), so every strap was a wall in Metal2, Metal3 and
Metal4, and vertical wires could cross none of them.

The grid script now splits that join into single vias every 4.8 um
(``-split_cuts``), which leaves most vertical tracks free. The next detailed
route then ended with 8,640 ``Minimum Cut`` markers on Via4 at every split
via, because the technology asks two cuts for a via into metal 1.4 um wide
or more, and the straps were 2.0 um. The straps are now 1.2 um wide, which
keeps one cut legal. Both changes are in the grid stage, ahead of
placement.

+-----------------------------+-----------------+-----------------+-----------------+
| Figure                      | route-0         | route-1         | route-2         |
|                             | (walls)         | (split, 2.0 um) | (split, 1.2 um) |
+=============================+=================+=================+=================+
| Global-route overflow       | 23,868 tracks   | 0               | 0               |
+-----------------------------+-----------------+-----------------+-----------------+
| Router markers after route  | not routed      | 8,640 (Via4)    | 0               |
+-----------------------------+-----------------+-----------------+-----------------+
| Setup WNS, slow (estimated) | +0.425          | +0.600          | +0.585          |
+-----------------------------+-----------------+-----------------+-----------------+

The overflow figure is from a trial route with the layer adjustments lowered
to 0.3, 0.2, 0.1 and 0.1, run only to measure it. The grid's IR drop was not
measured between these runs.
