D1's metal-only ECO on d-4, d1-1
================================

Run ``d1-1`` is ``make gds-d1``: the three stages of ``d1/eco`` on ``d-4``'s
routed database (``build/flow_d/6_final.odb``, DEF sha256 ``ce6156bc...``),
then D1's timing on sign-off's extraction and the GDS merge. It took 51
seconds. The patch is D1's RTL change (``d1/rtl.patch``): one register, the
wait, and the term that keeps ``issue`` low while it is set.

Netlist change
--------------

The first stage finds every net from the bridge's registers and ports. The
issue gate is the NAND4 that takes the NOR of ``state[0]`` and
``state[1]`` together with ``reg_req``'s net (``u_reg_bridge._258_``, its
pin D from ``u_reg_bridge._257_``). The spares are taken by kind, nearest to
the state register, and all six came from one group at the bridge:

+-----------------------+----------------------+-------------------------------------------+---------------+
| Spare                 | Cell                 | Function                                  | From state[0] |
+=======================+======================+===========================================+===============+
| ``spare_bridge_4_0``  | ``sg13g2_sdfrbpq_1`` | the wait, ``u_reg_bridge.ack_wait``       | 24.4 um       |
+-----------------------+----------------------+-------------------------------------------+---------------+
| ``spare_bridge_4_6``  | ``sg13g2_o21ai_1``   | NOT((wait OR reg_ack) AND reg_req)        | 30.7 um       |
+-----------------------+----------------------+-------------------------------------------+---------------+
| ``spare_bridge_4_11`` | ``sg13g2_inv_1``     | the wait's next state                     | 17.3 um       |
+-----------------------+----------------------+-------------------------------------------+---------------+
| ``spare_bridge_4_4``  | ``sg13g2_nor3_1``    | IDLE with the wait clear, into the issue  | 25.9 um       |
|                       |                      | gate in place of the NOR of state[1:0]    |               |
+-----------------------+----------------------+-------------------------------------------+---------------+
| ``spare_bridge_4_8``  | ``sg13g2_nor2_1``    | both resets low                           | 14.1 um       |
+-----------------------+----------------------+-------------------------------------------+---------------+
| ``spare_bridge_4_12`` | ``sg13g2_inv_1``     | the wait's reset                          | 19.6 um       |
+-----------------------+----------------------+-------------------------------------------+---------------+

The flop takes its clock from ``clknet_leaf_8_cfg_clk``, 16.6 um from that
leaf's buffer, which had room under the fanout limit of 8. It joins chain 0
among the ``cfg_clk`` registers behind the lockup latch, between
``u_reg_bridge.rdata_hold[31]`` and ``rdata_hold[29]``, so chain 0 grows to
1,120 flops. Its scan enable comes from ``scan_en_tree_4_1_net``, the
nearest branch of the scan enable's tree with room whose wires stay on
Metal3 and below. A first try took the nearest branch with room by its
buffer, ``scan_en_tree_1_1_net`` 746 um away in the west band, and the
selection was changed before this run.

Route
-----

Seventeen nets gained or lost a pin (the six new ones, ``reg_req``'s net,
the three state, reset and ``reg_ack`` nets, the clock leaf, the scan enable
branch, the chain link, the group's tie net and the old IDLE net). They lost
their wires and were routed again, while every other net (41,886) was held
by ``dont_touch`` so that the router could neither move nor reroute it.
The global router took the changed nets up to Metal3, and the detailed
router cured antennas by bridges only, since a metal-only change has no
diode to add. A first try kept the Metal3 limit in the database, and the
detailed router then routed anew every net with wire above it (11,020 nets,
46,533 violations left), so the stage now sets D's layer range back once the
changed nets have their guides.

::

    Nets held: 41886, routed again: 17
    Antenna violations after the route: 0
    Cells added: 0
    Cells removed: 0
    Cells resized, moved or turned: 0
    Router rule violations: 0
    Antenna violations: 0

Masks
-----

``make layer-compare-d1`` compares D1's GDS with ``d-4``'s: every layer
below Metal1, every one of the 159,150 placed instances (name, master, place
and orientation) and every sub-cell are unchanged, and eight masks change.

+------------+------------------+-------------------+-------------+
| Layer      | Shapes added     | Shapes removed    | XOR (um2)   |
+============+==================+===================+=============+
| Metal1     | 16               | 8                 | 0.000       |
+------------+------------------+-------------------+-------------+
| Via1       | 16               | 8                 | 0.666       |
+------------+------------------+-------------------+-------------+
| Metal2     | 202              | 156               | 51.216      |
+------------+------------------+-------------------+-------------+
| Via2       | 80               | 51                | 4.729       |
+------------+------------------+-------------------+-------------+
| Metal3     | 165              | 104               | 243.668     |
+------------+------------------+-------------------+-------------+
| Via3       | 12               | 3                 | 0.541       |
+------------+------------------+-------------------+-------------+
| Metal4     | 38               | 8                 | 18.708      |
+------------+------------------+-------------------+-------------+
| Via4       | 12               | 2                 | 0.505       |
+------------+------------------+-------------------+-------------+
| Metal5     | 22               | 7                 | 191.854     |
+------------+------------------+-------------------+-------------+

Metal1's shapes were written in other pieces over the same area, so its
mask does not change. The aim to hold Metal4 and everything above as in
``d-4`` was not met. The router routes a changed net whole, and
``reg_req``'s net runs on Metal4 and Metal5 from the west pin to the
bridge. Three other changed nets took short Metal4 jogs. TopVia1 and
TopMetal1 are unchanged, and sign-off's frozen check holds them. The
grid is unchanged too: the special nets of D1's DEF equal ``d-4``'s byte for
byte (md5 of the SPECIALNETS section), Metal5 straps included.

Timing
------

On sign-off's extraction of D1's DEF, each corner in a session of its own
(``5_check``), all 39 targets were met. The whole runs give:

+---------------------------------------+--------------------+--------------------+
| Figure                                | ``d-4``            | D1                 |
|                                       | (``whole-d-5``)    | (``whole-d1-1``)   |
+=======================================+====================+====================+
| Setup, slow (ns)                      | +0.682             | +0.682             |
+---------------------------------------+--------------------+--------------------+
| Hold, fast (ns)                       | +0.082             | +0.082             |
+---------------------------------------+--------------------+--------------------+
| Scan shift setup, slow (ns)           | +9.434             | +9.434             |
+---------------------------------------+--------------------+--------------------+
| Worst transition, slow (ns)           | 0.730              | 0.730              |
+---------------------------------------+--------------------+--------------------+
| Static IR drop, VDD and VSS           | 0.034%, 0.032%     | 0.034%, 0.032%     |
+---------------------------------------+--------------------+--------------------+
| Power at the workload (mW)            | 26.45              | 26.45              |
+---------------------------------------+--------------------+--------------------+
| Wire length (um)                      | 3,162,479          | 3,162,850          |
+---------------------------------------+--------------------+--------------------+

``make path-groups-d1`` on ``whole-d1-1``'s parasitics gives every group
within 5 ps of ``d-4``'s: L1 +0.934, L2 +0.809, L3 +0.821, read capture
+0.720, bank inputs into the falling-edge registers +0.680 (``d-4``
+0.681), falling-edge registers to the SRAM +1.300, recovery +0.715, and
the register port +6.952 ns at setup. No spare delay cell was needed for
hold, and none of the new paths is among the worst.

Sign-off and checks
-------------------

- ``whole-d1-1`` (``runs/whole-d1-1.txt``): D1's whole sign-off ended in
  ``SIGNOFF PASS``, 30 checks passed, recorded with ``--record``. Its frozen
  check held placement, base layers, the clock tree (with the stitched
  flop as its listed exception), pins, their order, outline, ports, TopVia1
  and TopMetal1 against ``d-4``'s DEF, and its goals held cells added or
  resized and cells moved at 0 (``nets_rerouted`` 17). Equivalence compared
  D1's netlist with the synthesized patched RTL.
- ``make proof-d1``: D1's routed netlist equals the patched RTL from reset
  with ``scan_en`` low, in 192 s.
- ``make checks-d1`` on ``whole-d1-1``'s parasitics passed in 169 s: chains
  of 1,120, 1,119, 1,119 and 1,118 flops with the stitched spare counted
  again, shift through 4,512 cycles, the four-state runs, hold share 0.14%,
  limits, utilization, the clock report, D1's power sources and the layer
  comparison.
- ``make handoff-d1`` wrote D1's views and their checks passed.

Not checked here
----------------

The proofs and tests of D1's function are in the verification notes
(Revision D1). The ECO was first written and tried on ``d-4``'s database
before ``d-4`` was final and on the first form of the patch, with the same
result in cells and layers.
