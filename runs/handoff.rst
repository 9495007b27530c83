handoff: the hand-off views of A and B, their parasitics and the models' derates
================================================================================

The hand-off run ``handoff-a`` wrote A's views with ``make handoff`` from the
final layout of ``rebuild-1`` (DEF sha256 b23a1b5d..., the layout on which
the whole sign-off run ``check-1`` passed), on commit d3a2bf9 with the
hand-off scripts of this record, on 4 threads. The views and their checks
took 72 s. Revision B's path (``make handoff REV=b``) was run the same way
on a copy of A's layout with B's constraints, since B's layout did not exist
yet. Both passed their checks.

Two questions decided the changes: whether the timing models carry the
block's 5 % derates, and whether the views' parasitics are sign-off's. The
last sections give the runs on the final layouts of both revisions,
``handoff-a-2`` and ``handoff-b-1``.

Derates in the models
---------------------

We wrote the slow model in three sessions alike (slow libraries, the flow's
parasitics): with the functional constraints, with their derates removed,
and with their clock uncertainty set to zero. The model writer puts
the derates into the checks and the minimum period, and the uncertainty into
the minimum period only. Its delay arcs are the same in all three.

+----------------------------------------------+-------------+------------+----------------+
| Model figure, slow (first table entry, ns)   | Constraints | No derates | No uncertainty |
+==============================================+=============+============+================+
| ``pix_in_valid`` setup, rising               | 0.580       | 0.329      | 0.580          |
+----------------------------------------------+-------------+------------+----------------+
| ``pix_in_valid`` hold, rising                | 1.786       | 1.631      | 1.786          |
+----------------------------------------------+-------------+------------+----------------+
| ``pix_clk`` minimum period                   | 7.908       | 7.518      | 7.647          |
+----------------------------------------------+-------------+------------+----------------+
| ``drop_out_valid`` clock to output, rising   | 3.097       | 3.097      | 3.097          |
+----------------------------------------------+-------------+------------+----------------+
| ``pix_clk`` clock-tree arc, latest           | 2.972       | 2.972      | 2.972          |
+----------------------------------------------+-------------+------------+----------------+

So a chip that times the models without derates sees the block's latest
clock to output 5 % too early and its earliest 5 % too late, while one that
derates the checks as well counts the block's derate twice. We kept the models as the writer makes them
and state in the Regulus-HT integration notes (Timing models and derates)
what the chip applies: 0.95 early and 1.05 late on the copies' cell delays,
no derate on their checks, and its own clock uncertainty. A wrapper trial
showed why the second rule matters: with ``-cell_check`` derates on the
model too, its hold slack at ``pix_in_valid`` came out 92 ps better than the
block's at slow, and its setup slack 24 ps worse.

Parasitics
----------

The previous views took the flow's parasitics. The flow's database keeps the
via resistances that the placement estimate sets (``set_layer_rc -via``):
2.0 ohm on Via1 to Via4, 0.4 on TopVia1 and 0.22 on TopVia2, a tenth of the
technology LEF's 20, 4 and 2.2. Sign-off extracts from the DEF read with the
kit's LEF and its own via values. The difference showed first on the clock:

.. code-block:: text

   flow's parasitics      2.7374   clock network delay (propagated)   launch of drop_out_valid, slow
   sign-off's parasitics  2.8088   clock network delay (propagated)

The same arcs, timed on the block at slow with its constraints, an input
delay of zero on ``pix_in_valid`` and no uncertainty, with four sets of
parasitics:

+--------------------------------------+--------------------+--------------------------+
| Parasitics at slow                   | Setup time,        | Latest clock to output,  |
|                                      | pix_in_valid (ns)  | drop_out_valid (ns)      |
+======================================+====================+==========================+
| Flow (final stage)                   | 0.522              | 3.418                    |
+--------------------------------------+--------------------+--------------------------+
| Sign-off (``a_para``)                | 0.441              | 3.486                    |
+--------------------------------------+--------------------+--------------------------+
| Layout tool's extraction of the DEF  | 0.470              | 3.495                    |
| with the kit's LEF                   |                    |                          |
+--------------------------------------+--------------------+--------------------------+
| OpenROAD's extraction of the DEF     | 0.441              | 3.486                    |
| with the kit's LEF                   |                    |                          |
+--------------------------------------+--------------------+--------------------------+

OpenROAD's extraction of the DEF gave sign-off's files byte for byte, apart
from the date. The layout tool's own extraction on the same database came
28 ps off in setup at the input, so extraction for the views now runs in
OpenROAD (``flow/7_parasitics.tcl``), once, at nominal, with the slow and
fast files scaled in their ``*C_UNIT`` line as the final stage does. All
three SPEF files of ``handoff-a`` equal those of sign-off's parasitics run
``a_para`` (``diff`` without the ``*DATE`` line found no line). The previous
hand-off notes had compared the models with flat timing on the flow's own
parasitics, on which they agreed, so the difference towards sign-off went
unseen (39 to 77 ps at slow, below).

Comparison of models and block
------------------------------

``make handoff`` now times the block in each mode at each corner with the
committed constraints and the views' parasitics, as sign-off does, and
compares one input arc and one output arc with the models in a wrapper. The
models get the chip's derates, an sg13g2_buf_4 on every input and 15 fF on
every output. Inputs get a delay of zero from their clock pin and the clocks
no uncertainty, so that setup and hold are the model's check times. The
block's worst slacks in these sessions equal ``check-1``'s within 2 ps
(setup +0.691 ns at slow, hold +0.059 ns at fast, shift setup +9.370 ns
against 9.368). A difference is the model's figure less the block's.

+--------+--------------------------+---------+-------------+------------+------------+
| Corner | Arc (ns)                 | Block   | Model, chip | Model, no  | Difference |
|        |                          |         | derates     | derates    | (ps)       |
+========+==========================+=========+=============+============+============+
| slow   | setup, pix_in_valid      | 0.4414  | 0.4368      | 0.4343     | -4.6       |
+--------+--------------------------+---------+-------------+------------+------------+
| slow   | hold, pix_in_valid       | 2.0066  | 2.0118      | 2.0094     | +5.2       |
+--------+--------------------------+---------+-------------+------------+------------+
| slow   | latest, drop_out_valid   | 3.4859  | 3.4922      | 3.3259     | +6.3       |
+--------+--------------------------+---------+-------------+------------+------------+
| slow   | earliest, drop_out_valid | 3.1370  | 3.1417      | 3.3070     | +4.7       |
+--------+--------------------------+---------+-------------+------------+------------+
| typ    | setup, pix_in_valid      | 0.2318  | 0.2278      | 0.2264     | -4.0       |
+--------+--------------------------+---------+-------------+------------+------------+
| typ    | hold, pix_in_valid       | 1.2312  | 1.2356      | 1.2341     | +4.4       |
+--------+--------------------------+---------+-------------+------------+------------+
| typ    | latest, drop_out_valid   | 2.1615  | 2.1664      | 2.0633     | +4.9       |
+--------+--------------------------+---------+-------------+------------+------------+
| typ    | earliest, drop_out_valid | 1.9433  | 1.9465      | 2.0490     | +3.2       |
+--------+--------------------------+---------+-------------+------------+------------+
| fast   | setup, pix_in_valid      | 0.1264  | 0.1243      | 0.1234     | -2.1       |
+--------+--------------------------+---------+-------------+------------+------------+
| fast   | hold, pix_in_valid       | 0.7908  | 0.7939      | 0.7929     | +3.1       |
+--------+--------------------------+---------+-------------+------------+------------+
| fast   | latest, drop_out_valid   | 1.4195  | 1.4231      | 1.3554     | +3.6       |
+--------+--------------------------+---------+-------------+------------+------------+
| fast   | earliest, drop_out_valid | 1.2766  | 1.2791      | 1.3464     | +2.5       |
+--------+--------------------------+---------+-------------+------------+------------+

With the derates the largest difference is 6.3 ps. All of them point the
same way, as if the model's clock arrived a few ps later. The cause is the
driver on the clock pin: in the model the sg13g2_buf_4 drives the pin's
capacitance (35 fF at slow) as one lump, while on the block it drives the
clock net with its resistance. In a trial at slow with the flow's parasitics
and no drivers on either side, model and block agreed within 1 ps
(differences of 0, 0, +1.0 and 0 ps in the order of the table). The check
allows 10 ps. Without the derates the clock to output misses by 0.16 to
0.17 ns at slow and 0.06 to 0.07 ns at fast.

The agreement check was seen to fail on a copy of the views whose slow model
had been written from the flow's own parasitics:

.. code-block:: text

   FAIL pix_in_valid setup at slow_1p08V_125C: the model is +77.4 ps off the block
   FAIL pix_in_valid hold at slow_1p08V_125C: the model is -39.0 ps off the block
   FAIL drop_out_valid latest at slow_1p08V_125C: the model is -63.5 ps off the block
   FAIL drop_out_valid earliest at slow_1p08V_125C: the model is -57.8 ps off the block
   Hand-off views: 4 failures

Other changes
-------------

* Constraints of both modes are written, ``regulus_ht_func.sdc`` and
  ``regulus_ht_shift.sdc``, in place of one functional file. Read back by hand
  on the block with the views' parasitics, both gave the block's worst
  slacks within 1 ps at slow and fast.
* The views read the constraints with ``set_driving_cell`` made void rather
  than with its lines cut from the file, because B's constraints source A's,
  where a cut would not reach.
* ``make handoff REV=b`` (or ``make handoff-b``) reads ``build/flow_b`` and
  B's constraints and writes ``build/handoff_b``. On A's layout with B's
  constraints it passed, with hold WNS +0.039 ns at fast, 20 ps below A's as
  the uncertainty gives, and the same agreement within 6.0 ps.

Not run in ``handoff-a``
------------------------

* ``make handoff`` on its default layout folder was not run at the end: the
  runs above used a folder that links A's final files, because the layout's
  stage sums would have rebuilt the flow from the clock tree on for stage
  scripts then being changed in the working tree. The rules are the same
  apart from that folder.
* B's views, since B's layout did not exist then.
* Models of the shift mode, and any timing of the four copies in the chip.

Final layouts: ``handoff-a-2`` and ``handoff-b-1``
--------------------------------------------------

A's layout changed after ``handoff-a``: the clock-tree stage now balances the
branches behind clock gates and delays early leaves, and keeps the extraction
rules after it reads the constraints again (Runs, clock-skew). The final A is
``rebuild-2``, built by make at commit 72ccaa4 (DEF sha256 e54eca16...), and
B is the ECO run ``eco-b-3`` on its database (DEF sha256 0f943ec6...). Both
view sets were then built by make on the default folders, at commit 72ccaa4.
The hand-off scripts are those of ``handoff-a``, committed in 86255ee.

+-----------------+----------------------------------+-----------------------+------------------+
| Run             | Command, layout                  | Output                | Time             |
+=================+==================================+=======================+==================+
| ``handoff-a``   | ``make handoff``, ``rebuild-1``  | a folder linking A's  | 72 s, 4 threads  |
|                 |                                  | files                 |                  |
+-----------------+----------------------------------+-----------------------+------------------+
| ``handoff-a-2`` | ``make handoff``, ``build/flow`` | ``build/handoff``     | about 47 s,      |
|                 | (``rebuild-2``)                  |                       | 8 threads        |
+-----------------+----------------------------------+-----------------------+------------------+
| ``handoff-b-1`` | ``make handoff-b``,              | ``build/handoff_b``   | about 46 s,      |
|                 | ``build/flow_b`` (``eco-b-3``)   |                       | 8 threads        |
+-----------------+----------------------------------+-----------------------+------------------+

Make prints no time for the target, so the new times run from the GDS copy,
the target's first step, to the check log (18:15:27 to 18:16:13 for A,
18:17:42 to 18:18:28 for B). Every session log reports 8 threads, since the
hand-off sessions take the caller's thread count, and only the layout stages
and the ECO are pinned to 4. Both runs end in ``Hand-off views: all checks
pass``, and the abstract checks print the same lines for both revisions:

.. code-block:: text

   Netlist ports: 159 bits
   Outline: 3764.88 x 941.22 um
   Pins west Metal3     89, from 233.10 to 664.02 um
   Pins south Metal4    17, from 1946.40 to 2023.20 um
   Pins north Metal4    53, from 2026.08 to 2108.64 um
   Supply VDD: 49 straps on TopMetal1, 5.00 um wide, from x 66.78 to 3695.58 um, pitch 75.60 um
   Supply VSS: 50 straps on TopMetal1, 5.00 um wide, from x 28.98 to 3733.38 um, pitch 75.60 um

In both revisions the three SPEF files equal sign-off's extraction of the
same DEF (``a_new_timing`` for A, ``b-quick-2`` for B): ``diff`` without the
``*DATE`` line found no line. The block's worst slacks in the hand-off
sessions equal those sign-off runs' within 4 ps (A: setup +0.489 ns at slow
against +0.490, hold +0.063 ns at fast, shift setup +9.455 ns against 9.452;
B: +0.518 against +0.520, +0.042, +9.454 against 9.452).

What changed
------------

Sign-off figures come from ``check-1`` (``rebuild-1``), ``a_new_timing``
(``rebuild-2``) and ``b-quick-2`` (``eco-b-3``). The others come from the
hand-off logs and models, those of ``rebuild-1`` from ``handoff-a`` as the
integration notes gave them.

+--------------------------------------------+---------------+---------------+---------------+
| Figure                                     | A,            | A,            | B,            |
|                                            | ``rebuild-1`` | ``rebuild-2`` | ``eco-b-3``   |
+============================================+===============+===============+===============+
| pix_clk mean arrival, slow / fast (ns)     | 2.691 / 1.107 | 2.717 / 1.117 | 2.722 / 1.119 |
+--------------------------------------------+---------------+---------------+---------------+
| cfg_clk mean arrival, slow / fast (ns)     | 3.190 / 1.349 | 2.595 / 1.097 | 2.595 / 1.097 |
+--------------------------------------------+---------------+---------------+---------------+
| Clock skew, sign-off (ns)                  | 0.612         | 0.279         | 0.282         |
+--------------------------------------------+---------------+---------------+---------------+
| Models' pix_clk clock-tree arcs at slow,   | 2.37 to 3.06  | 2.36 to 2.79  | 2.37 to 2.79  |
| rising edge, zero transition (ns)          |               |               |               |
+--------------------------------------------+---------------+---------------+---------------+
| Models' cfg_clk clock-tree arcs, the same  | 3.16 to 3.17  | 2.56 to 2.57  | 2.56 to 2.57  |
+--------------------------------------------+---------------+---------------+---------------+
| Block, setup WNS at slow / hold WNS at     | 0.691 / 0.059 | 0.489 / 0.063 | 0.518 / 0.042 |
| fast, functional (ns)                      |               |               |               |
+--------------------------------------------+---------------+---------------+---------------+
| Port setup slack at slow, ``pix_in_``      | +1.667        | +1.552        | +1.558        |
| inputs (ns)                                |               |               |               |
+--------------------------------------------+---------------+---------------+---------------+
| Port setup slack at slow, ``reg_`` inputs  | +7.200        | +7.616        | +7.616        |
| (ns)                                       |               |               |               |
+--------------------------------------------+---------------+---------------+---------------+
| Models' clock to output at slow, earliest  | 3.216 / 5.795 | 3.248 / 5.697 | 3.253 / 5.718 |
| / latest (ns)                              |               |               |               |
+--------------------------------------------+---------------+---------------+---------------+
| Models' clock to output at fast, earliest  | 1.317 / 2.183 | 1.310 / 2.162 | 1.352 / 2.168 |
| / latest (ns)                              |               |               |               |
+--------------------------------------------+---------------+---------------+---------------+
| Largest difference of model and block (ps) | 6.3           | 6.3           | 6.0           |
+--------------------------------------------+---------------+---------------+---------------+

The ranges of ``rebuild-1``'s models are those that the integration notes
gave, without stating the edge.

The late gated branches now reach their registers with the free ones, so the
latest clock-tree arc of ``pix_clk`` fell by 0.27 ns at slow and the skew to
less than half, while the earliest arc stayed where it was. ``cfg_clk``'s
delay line, which matches its mean to the pixel clock's, had been sized on
wrong estimates and now has 21 buffers in place of 27 (Runs, clock-skew).
``cfg_clk`` therefore arrives 0.60 ns earlier at slow and 0.25 ns earlier at
fast, and now 0.12 ns before ``pix_clk`` at slow.
The chip must balance each copy's clocks to these new arrivals. The port
slacks moved by -0.115 to +0.416 ns with the new tree and the repair after
it, the register inputs most.

The models still agree with the block as before, with the same signs and
within 1.5 ps of ``handoff-a``'s differences on A, because their cause, the
driver on the clock pin that the model sees as one lump, did not change.

B's views are the first on B's own layout. They differ from A's as B's
limits give: every input of B's models has a maximum transition of 1.0 ns
(1.5 ns in A), and B's hold slacks at fast are about 20 ps lower, the
difference in hold uncertainty (0.063 to 0.042 ns for the block). The
earliest clock to output at fast moved most, by 42 ps, while the clock-tree
arcs of the two model sets differ by 12 ps at most. B's setup WNS is 29 ps
better than A's on the same path (``u_line_buffer.write_address[2]`` to
``u_bank_p1_b0.address_pin[2]``), with the same cells on its data path. We
did not find the cause. The earlier trial of B's path on A's layout with B's
constraints gave hold +0.039 ns, and B's own layout gives +0.042 ns.

Model against block on the final layouts
----------------------------------------

From ``build/handoff/check_views.log`` and ``build/handoff_b/check_views.log``,
with the chip's derates on the models, drivers and loads as in ``handoff-a``.
A difference is the model's figure less the block's, and the check allows
10 ps.

+--------+--------------------------+--------+--------+-------+--------+--------+-------+
| Corner | Arc (ns)                 | A      | A      | A     | B      | B      | B     |
|        |                          | block  | model  | (ps)  | block  | model  | (ps)  |
+========+==========================+========+========+=======+========+========+=======+
| slow   | setup, pix_in_valid      | 0.5253 | 0.5207 | -4.6  | 0.5138 | 0.5092 | -4.6  |
+--------+--------------------------+--------+--------+-------+--------+--------+-------+
| slow   | hold, pix_in_valid       | 2.0595 | 2.0647 | +5.2  | 2.0644 | 2.0695 | +5.1  |
+--------+--------------------------+--------+--------+-------+--------+--------+-------+
| slow   | latest, drop_out_valid   | 3.5620 | 3.5683 | +6.3  | 3.5678 | 3.5738 | +6.0  |
+--------+--------------------------+--------+--------+-------+--------+--------+-------+
| slow   | earliest, drop_out_valid | 3.2059 | 3.2105 | +4.6  | 3.2111 | 3.2158 | +4.7  |
+--------+--------------------------+--------+--------+-------+--------+--------+-------+
| typ    | setup, pix_in_valid      | 0.2642 | 0.2617 | -2.5  | 0.2574 | 0.2544 | -3.0  |
+--------+--------------------------+--------+--------+-------+--------+--------+-------+
| typ    | hold, pix_in_valid       | 1.2555 | 1.2598 | +4.3  | 1.2583 | 1.2623 | +4.0  |
+--------+--------------------------+--------+--------+-------+--------+--------+-------+
| typ    | latest, drop_out_valid   | 2.2206 | 2.2256 | +5.0  | 2.2242 | 2.2287 | +4.5  |
+--------+--------------------------+--------+--------+-------+--------+--------+-------+
| typ    | earliest, drop_out_valid | 1.9968 | 2.0000 | +3.2  | 2.0000 | 2.0032 | +3.2  |
+--------+--------------------------+--------+--------+-------+--------+--------+-------+
| fast   | setup, pix_in_valid      | 0.1329 | 0.1315 | -1.4  | 0.1293 | 0.1274 | -1.9  |
+--------+--------------------------+--------+--------+-------+--------+--------+-------+
| fast   | hold, pix_in_valid       | 0.8000 | 0.8031 | +3.1  | 0.8021 | 0.8051 | +3.0  |
+--------+--------------------------+--------+--------+-------+--------+--------+-------+
| fast   | latest, drop_out_valid   | 1.4711 | 1.4748 | +3.7  | 1.4734 | 1.4767 | +3.3  |
+--------+--------------------------+--------+--------+-------+--------+--------+-------+
| fast   | earliest, drop_out_valid | 1.3233 | 1.3258 | +2.5  | 1.3254 | 1.3278 | +2.4  |
+--------+--------------------------+--------+--------+-------+--------+--------+-------+

Without the derates the clock to output still misses by 0.16 to 0.17 ns at
slow and about 0.07 ns at fast in both revisions, as the models' figures
without derates in the same logs show:

.. code-block:: text

   Arc slow_1p08V_125C  drop_out_valid  latest   block 3.5620 ns, model 3.5683 ns (3.3984 ns without derates), +6.3 ps
   Arc slow_1p08V_125C  drop_out_valid  earliest block 3.2059 ns, model 3.2105 ns (3.3795 ns without derates), +4.6 ps

Not run on the final layouts
----------------------------

* The written constraints were not read back against the block.
* The checks were not run again on bad input. They were seen to fail on the
  views of ``handoff-a``.
* Models of the shift mode, and any timing of the four copies in the chip.
* No hand-off run on 4 threads, to compare with ``handoff-a``'s time.
* ``build/handoff`` still holds ``regulus_ht.sdc`` and three
  ``logs/7_timing_view_*.sdc`` files written at 13:47 by an earlier form of
  the target. The present scripts neither write nor remove them, and they
  are not views of ``rebuild-2``. A copy of the view set must leave them out.
* No whole sign-off run has been made on ``rebuild-2`` or ``eco-b-3``.

Revision C
----------

``make handoff-c`` wrote C's views from ``eco-c-4`` (commit 244c6a0) into
``build/handoff_c`` under A's file names: GDS, LEF, netlist, SPEF and
Liberty at the three corners, and SDC for ``func`` and ``shift``. Its checks
passed with the same outline, pins and straps as B's:

.. code-block:: text

   Outline: 3764.88 x 941.22 um
   Pins west Metal3     89, from 233.10 to 664.02 um
   Pins south Metal4    17, from 1946.40 to 2023.20 um
   Pins north Metal4    53, from 2026.08 to 2108.64 um
   Supply VDD: 49 straps on TopMetal1, 5.00 um wide, from x 66.78 to 3695.58 um, pitch 75.60 um
   Supply VSS: 50 straps on TopMetal1, 5.00 um wide, from x 28.98 to 3733.38 um, pitch 75.60 um
   Clock to output at slow_1p08V_125C   54 outputs, earliest 3.253 ns, latest 5.718 ns
   Clock to output at typ_1p20V_25C     54 outputs, earliest 2.035 ns, latest 3.434 ns
   Clock to output at fast_1p32V_m40C   54 outputs, earliest 1.351 ns, latest 2.168 ns
   Hand-off views: all checks pass

The twelve arcs compared with the block's own timing agree within 6.0 ps
(``build/handoff_c/check_views.log``). B's views were not rebuilt for this
comparison. The port list
and pin order are B's, so C's LEF and Liberty replace B's in the chip with no
other change.
