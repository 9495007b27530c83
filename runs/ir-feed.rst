ir-feed: the block's drop with the chip's straps at twice the pitch
===================================================================

Sign-off's static IR figure of 0.22 % rests on an assumed chip feed: one
TopMetal2 strap of each net in every 100 um of the block's height, VDD at
y = 50 + 100 k um and VSS at y = 100 + 100 k um, each feeding the block where
it crosses one of our TopMetal1 straps of its net. ``scripts/power_sources.py``
writes these 891 crossings into the sign-off configuration's ``[power]``
block. To see how much the figure depends on that assumption, run ``ir200``
took the straps at 200 um per net, with the offsets kept, on the same layout
(DEF sha256 b23a1b5d..., the layout of ``check-1``).

The trial configuration was written by the script's new options and is not
committed. It is the committed configuration with only the generated block
replaced, so the limits, files and modes are the same:

.. code-block:: text

   python3 scripts/power_sources.py build/flow/6_final.def signoff/regulus_ht.toml \
       --pitch 200 --out build/h6/ir200/regulus_ht.toml
   power_sources: wrote 495 sources into build/h6/ir200/regulus_ht.toml
   signoff run build/h6/ir200/regulus_ht.toml --only ir -j 4 --out build/h6/so-ir200

The run took 6 minutes, with the power of the testbench workload computed
again on the way (29.4 mW at the typical corner, as in ``check-1``). Run
without the new options, the script writes the committed block byte for byte
(compared with ``cmp``), and its ``--check`` still passes with 891 sources.

.. code-block:: text

   check-1 (100 um)
   drop/VDD pass 0.22033 % (at most 3), 2.64 mV at max_length11757 (1595.11, 733.042)
   drop/VSS pass 0.10375 % (at most 3), 1.25 mV at clkbuf_leaf_4_clock_root_net_11169 (1607, 737.402)
   note: static, with ideal supplies: VDD at the 441 points of power.sources; VSS at the 450 points of power.sources

   ir200 (200 um)
   drop/VDD pass 0.2245 % (at most 3), 2.69 mV at max_length11757 (1595.11, 733.042)
   drop/VSS pass 0.10492 % (at most 3), 1.26 mV at clkbuf_leaf_4_clock_root_net_11169 (1607, 737.402)
   note: static, with ideal supplies: VDD at the 245 points of power.sources; VSS at the 250 points of power.sources
   SIGNOFF PARTIAL regulus_ht (not signed off): 1 passed; not run: ...

+------------------------------------+------------------------+------------------------+
| Figure                             | 100 um (``check-1``)   | 200 um (``ir200``)     |
+====================================+========================+========================+
| Feed points, VDD / VSS             | 441 / 450              | 245 / 250              |
+------------------------------------+------------------------+------------------------+
| Worst drop, VDD                    | 0.220 %, 2.64 mV       | 0.225 %, 2.69 mV       |
+------------------------------------+------------------------+------------------------+
| Worst drop, VSS                    | 0.104 %, 1.25 mV       | 0.105 %, 1.26 mV       |
+------------------------------------+------------------------+------------------------+
| Average drop, VDD / VSS            | 60.0 / 55.6 uV         | 68.8 / 64.2 uV         |
+------------------------------------+------------------------+------------------------+
| Largest current in a TopMetal1     | 0.23 / 0.18 mA         | 0.24 / 0.27 mA         |
| segment, VDD / VSS                 |                        |                        |
+------------------------------------+------------------------+------------------------+

Halving the feed points raised the worst drop by 0.05 mV on VDD and 0.01 mV
on VSS, at the same two cells near (1,600, 735) um, at the north edge of the
logic band. The drop
arises in the block's own grid, between the TopMetal1 straps and the cell
rails, and the 5 um TopMetal1 straps spread the current of a crossing with
little loss over 200 um. The currents stay far below the technology LEF's
density limits (15 mA per um of TopMetal1 width). The margin to the
specification's 3 % is therefore large at either pitch.

The requirement in the Regulus-HT integration notes (Supplies and the
TopMetal2 feed) stays at 100 um per net, which is what the committed
configuration states: straps of at least 5.0 um, the width of ours, and at
every crossing of the same net a TopVia2 array that fills it, 2 x 2 cuts at
5.0 um. The notes also say that the chip's own drop down to the crossings
adds to ours.

Not checked: the chip's straps themselves. The sources are ideal points on
our TopMetal1, so the resistance of the chip's TopMetal2 and of the TopVia2
arrays is in neither figure. Other strap offsets at these pitches, other
corners than the typical one, and current density were not run.
