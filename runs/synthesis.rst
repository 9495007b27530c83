First synthesis and the number of drop combinations
===================================================

The plan sets ``N_COMB`` from the first full synthesis, within 8 to 12, to
come nearest 32,000 logic cells (sign-off's ``logic_cells``: buffers, ties and
macros aside). We synthesized the whole design at 8.695 ns with the
slow-corner libraries for every legal value.

+------------+-------------+
| ``N_COMB`` | Logic cells |
+============+=============+
| 8          | 27,681      |
+------------+-------------+
| 9          | 30,553      |
+------------+-------------+
| 10         | 32,392      |
+------------+-------------+
| 11         | 35,098      |
+------------+-------------+
| 12         | 37,485      |
+------------+-------------+

``N_COMB`` stays at 10, the planned value, which is 392 cells above the
target. Each distance unit costs about 1,880 cells with its share of buffers.
An earlier trial of the datapath alone, before the synthesis script kept every
register, gave 31,689 logic cells at 10.

The register file came out at about 6,000 cells against the 3,800 planned for
the register file and bridge, because both the staging and the working copy of
every entry are flip-flops with reset. The distance units, at about 18,800
cells, match the plan's estimate.

Synthesis reports a worst setup slack of -1.277 ns on the L2 path of a
distance unit (squares and sum in one stage) with its own wire-load estimate.
Placement with repair met the clock by +1.025 ns on the same netlist (run
``place-1``), so the stage split was kept.
