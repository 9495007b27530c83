handoff: the hand-off views of A, their parasitics and the models' derates
==========================================================================

The hand-off run ``handoff-a`` wrote A's views with ``make handoff`` from the
final layout of ``rebuild-1`` (DEF sha256 b23a1b5d..., the layout on which
the whole sign-off run ``check-1`` passed), on commit d3a2bf9 with the
hand-off scripts of this record, on 4 threads. The views and their checks
took 72 s. Revision B's path (``make handoff REV=b``) was run the same way
on a copy of A's layout with B's constraints, since B's layout did not exist
yet. Both passed their checks.

Two questions decided the changes: whether the timing models carry the
block's 5 % derates, and whether the views' parasitics are sign-off's.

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

Not run
-------

* ``make handoff`` on its default layout folder was not run at the end: the
  runs above used a folder that links A's final files, because the layout's
  stage sums would have rebuilt the flow from the clock tree on for stage
  scripts then being changed in the working tree. The rules are the same
  apart from that folder.
* B's views, since B's layout does not exist yet.
* Models of the shift mode, and any timing of the four copies in the chip.
