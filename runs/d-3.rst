D's release layout, d-3
========================

Run ``d-3`` is derivative D built again from synthesis to GDS on commit
4e4c657, with ``d-1``'s placement settings and one change to the grid. It is
the layout from which D is released, and its whole sign-off run
``whole-d-4`` wrote D's figures to ``signoff.csv``. D's RTL (frozen at
c2ffe29) and its outline are those of ``d-1`` and ``d-2``.

Choice of the layout
--------------------

``d-2`` had put the half-cycle sources (the line-buffer controller's
address registers, bank requests and address mux, and the weighting stage's
write data) into a region of their own at the core's middle, as the plan
then asked. Measured on sign-off's parasitics, ``d-1``, with those cells at
the east edge of the loop's region, had the larger margin in every group
that limits D (Runs, d-1). The middle gained the half-cycle group nothing,
because the falling-edge registers that it reaches spread along each
macro's 784 um pin edge, and it cost L2 0.39 ns. The plan and DR28 now
choose the controller's place by the measured slack of the half-cycle group
and the loop stages together, so D goes back to ``d-1``'s settings
(``LOOP_CLUSTER`` with the controller's cells, no ``CONTROLLER_CLUSTER``).

Rebuilt in a scratch folder with A's TopMetal1 offset, these settings and
the general placement scripts give ``d-1``'s final DEF byte for byte
(sha256 ``ed9902325c503f7b...``), so ``d-1`` is reproduced from committed
files. ``d-3`` differs from it only by the grid below. Its detailed
placement is ``d-1``'s cell for cell (the COMPONENTS sections are equal).
The tree, the repair and the routing differ from there on, and 3,843
component lines of the final DEF differ, fill aside.

Setup at slow and hold at fast on sign-off's parasitics of each layout's
whole run (``whole-d-2``, ``whole-d-3`` and ``whole-d-4``), from ``make
path-groups-d``:

+-----------------------------------------------------------+-----------+-----------+-----------+
| Group                                                     | ``d-1``   | ``d-2``   | ``d-3``   |
+===========================================================+===========+===========+===========+
| Loop stage L1                                             | +1.035    | +0.968    | +1.038    |
+-----------------------------------------------------------+-----------+-----------+-----------+
| Loop stage L2                                             | +0.807    | +0.417    | +0.826    |
+-----------------------------------------------------------+-----------+-----------+-----------+
| Loop stage L3                                             | +0.996    | +0.674    | +0.874    |
+-----------------------------------------------------------+-----------+-----------+-----------+
| SRAM read capture                                         | +0.735    | +0.714    | +0.806    |
+-----------------------------------------------------------+-----------+-----------+-----------+
| Bank inputs into the falling-edge registers (half cycle)  | +0.876    | +0.808    | +0.991    |
+-----------------------------------------------------------+-----------+-----------+-----------+
| Falling-edge registers to the SRAM (half cycle)           | +1.553    | +1.849    | +1.502    |
+-----------------------------------------------------------+-----------+-----------+-----------+
| Recovery into the falling-edge bank enables (half cycle)  | +1.049    | +1.027    | +1.244    |
+-----------------------------------------------------------+-----------+-----------+-----------+
| All paths, setup                                          | +0.735    | +0.417    | +0.746    |
+-----------------------------------------------------------+-----------+-----------+-----------+
| All paths, hold at fast                                   | +0.085    | +0.073    | +0.086    |
+-----------------------------------------------------------+-----------+-----------+-----------+

``d-3`` keeps ``d-1``'s margin: every loop stage and both bank groups are
above ``d-2``'s, and L3 is 0.12 ns below ``d-1``'s on the same placement.
Its worst setup path is now a recovery check into a distance unit
(``u_pix_reset_sync.stage2`` to ``g_unit[4]`` ``candidate[35]``, +0.746 ns),
and its worst hold path the pixel input ``pix_in_data[41]`` (+0.086 ns).
The half-cycle group's worst path runs from the weighting stage's write data
to the west column (``u_weighting.completed[43]`` to
``u_bank_p1_b0.data_pin[43]``), and L2's lies inside ``g_unit[1]``. Each SRAM clock pin leads its capture registers by
0.443 to 0.462 ns at slow and 0.184 to 0.192 ns at fast (``make
clock-report-d``), and ``pix_clk`` skew is 0.209 ns at slow and 0.125 ns at
fast over the registers.

Grid overlaps
-------------

``d-1`` and ``d-2`` left six places where a TopMetal1 strap overlapped the
end of a Metal5 strap by 0.08 um and got no via (PDN-0110), all at
x = 2,748.08 to 2,748.16 um beside the east column. The cause is the
TopMetal1 pattern against the column edges. The VSS straps are centered at
18.9 + 75.6 k um from the core's west edge and the VDD straps 37.8 um after
them, which is A's pattern. The core's Metal5 straps stop at each macro's
halo, and beside the east column that is x = 2,748.16 um (the macro at
2,758.40 um less its halo). VSS strap 36 spanned x = 2,748.08 to
2,753.08 um, so it crossed the ends of the six Metal5 straps in the macro
rows north and south of the band by 0.08 um, too little for a TopVia1,
while the rest of that strap lay over the halo with no Metal5 under it. On
the west side, and everywhere in A, no strap edge falls within a strap end.

The grid's TopMetal1 offset is now a setting (``GRID_TOP_OFFSET``, A's
18.9 um by default). D takes 8.7 um, found from the four x positions that a
strap must not straddle, the Metal5 ends and the macro edges of both
columns, taken modulo the 37.8 um between straps: every TopMetal1 strap now
stands at least 5.28 um clear of them. The grid stage of ``d-3`` reports no
PDN-0110 and no other warning, and sign-off's grid check passes. The feed
points were written again from the final DEF (``scripts/power_sources.py``),
423 on VDD and 376 on VSS, against 414 and 376 before.

A, B, C and the grade rebuilt with the setting came out byte for byte
(DEF sha256 ``e54eca16...``, ``0f943ec6...``, ``07e316c1...`` and
``a45cb302...``).

Picture
-------

``runs/routed_d.png`` is drawn from ``d-3`` without the wires and fill of
the routing, so that D's channel, all logic, shows what stands where: the
SRAMs in olive with their names, the bank wrappers' pin-edge registers in
cyan along the pin edges, the loop's region as a grey box with the distance
units and weighting stage in green, the select in yellow and the
line-buffer controller's cells in magenta at the region's east edge, the
other cells in grey, and the pins as green marks on the north, south and
west edges.
