clock-skew: insertion delay and skew by clock, and the pixel clock's branches
=============================================================================

The pixel clock comes in at the west pin, runs along a trunk of six
``sg13g2_buf_8`` repeaters to a root buffer at the band's center, and branches
there into the tree that the tree builder makes. About half of its 5,037 registers
sit behind one of 42 clock gates (``rht_clock_gate``), and each bank's SRAM
clock pin behind a gate of its own. ``cfg_clk`` has a short tree of its own
with a delay line at its root that matches its mean arrival to the pixel
clock's, for the shift mode. The tree's target is 0.3 ns of skew
(``CTS_MAX_SKEW``). Sign-off gave 0.612 ns on the current layout, over all
registers, and no figure for each clock or sink group.

The clock report
----------------

``make clock-report`` (``scripts/clock_reports.mk``) times one layout in one
session for each corner with ``scripts/clock_report.tcl``, and
``scripts/clock_report.py`` prints the table and the verdict. An arrival is
the clock's active edge at the sink, midway between early and late, so that
the 5% derates cancel. The groups are:

* pix_clk registers and cfg_clk registers (flops; the lockup latch is left
  out);
* pix_clk SRAM clock pins (``A_CLK``; the SRAMs' own internal delay is not
  added);
* loop paths: every timed path from a loop register (``g_unit*.u_distance_unit.*``
  and ``u_select.winner*``) to the D pin of another, 28,660 launch and
  capture pairs, as capture minus launch. Scan paths are left out.

It fails when the pix_clk register skew or the largest loop path skew exceeds
``CLOCK_SKEW_BOUND`` (``CTS_MAX_SKEW``, 0.3 ns) at either corner, and when a
clock net has no parasitics, so a SPEF of another layout cannot pass. It also
lists the pix_clk registers by gate and in 500 um strips along the die, which
is how the cause below was found. Parasitics are sign-off's SPEF files, or
``CLOCK_PARASITICS=placement`` for a layout that is not routed yet.

Its figures match sign-off's on the same layout and parasitics (run
``clock-0``): pix_clk mean 2.692 ns at slow and 1.106 ns at fast (sign-off
2.691 and 1.107), skew 0.612 ns (sign-off's ``clock_skew_ns`` 0.612),
cfg_clk mean 3.190 and 1.349 ns (3.19 and 1.35). On ``clock-2`` the report
gives 0.277 ns where sign-off gives 0.279 ns. Sign-off counts the lockup
latch among the pixel clock's sinks and we do not.

It was seen to fail twice on bad input:

* on ``clock-0`` itself, whose skew is over the bound:

  .. code-block:: text

     FAIL slow: pix_clk register skew 0.612 ns (bound 0.300 ns)
     FAIL slow: loop path skew 0.463 ns (bound 0.300 ns)
     make: *** [scripts/clock_reports.mk:24: clock-report] Error 1

* on the DEF of ``clock-1`` with the SPEF files of ``clock-0``:

  .. code-block:: text

     Error: clock_report.tcl, 185 129 clock drivers have no parasitics in
       build/signoff/a_para/parasitics/slow_1p08V_125C.spef: clock_balance11752/X ...
     make: *** [scripts/clock_reports.mk:23: clock-report] Error 1

Cause
-----

Sorted by gate, the arrivals of ``clock-0`` at slow put the free registers
(behind no gate) at 2.548 to 2.803 ns, mean 2.671 ns, and three branches far
behind them:

+--------------------------------------+-------+---------+---------+-----------+---------+
| Gate (``g_unit[n].u_distance_unit``) | Sinks | At gate | Gate    | Tree      | Mean at |
|                                      |       | input   | output  | behind it | sinks   |
+======================================+=======+=========+=========+===========+=========+
| ``g_unit[8]`` ``u_square_gate``      | 73    | 1.703   | 2.044   | 0.981     | 3.025   |
+--------------------------------------+-------+---------+---------+-----------+---------+
| ``g_unit[2]`` ``u_square_gate``      | 73    | 1.658   | 1.893   | 0.955     | 2.848   |
+--------------------------------------+-------+---------+---------+-----------+---------+
| ``g_unit[6]`` ``u_square_gate``      | 73    | 1.667   | 1.963   | 0.866     | 2.829   |
+--------------------------------------+-------+---------+---------+-----------+---------+
| ``g_unit[5]`` ``u_square_gate``      | 73    | 1.647   | 1.890   | 0.731     | 2.621   |
+--------------------------------------+-------+---------+---------+-----------+---------+

All times are in ns. The tree builder tapped all twenty distance-unit gates at
1.52 to 1.70 ns, whatever tree it then built behind them, and those trees took
0.73 to 0.98 ns. The gates stand by their enables at the bottom of the loop
cluster, 230 to 740 um from the registers that they clock. ``g_unit[8]``'s
square gate also hangs on a leaf buffer loaded with 0.25 pF, whose slow edge
(0.21 ns) makes the gate itself take 0.34 ns. The strips along the die say the
same: only the strip from 2,000 to 2,500 um, where that branch lies, spans more
than 0.42 ns. These branches are L2's capture registers, so they also set the
largest loop skew (-0.463 ns from ``g_unit[8].u_distance_unit.candidate[8]``
to ``u_select.winner_candidate[8]``). The trunk adds nothing to the skew, since
every sink shares it, and the SRAM clock pins lie 0.12 ns before the register
mean, which gives the read path time.

The estimates after the tree got ``cfg_clk``'s delay line wrong. The stage
read the constraints again after the tree, which sources the platform's wire
values in place of the extraction rules, and the pixel tree then read 3.078 ns
at slow where the rules give 2.559 ns. The line got 27 buffers, and ``cfg_clk``
reached its registers 0.50 ns after the pixel clock at slow and 0.24 ns at fast
(sign-off's means, ``clock-0``). Shift mode times both clocks from the same
tester clock, so that gap lay on every path between the domains.

Fix
---

Both changes are in ``flow/4_1_clock_tree.tcl``:

* The extraction rules are set again after each reading of the constraints.
  The delay line now has 21 buffers, and the two means differ by 0.12 ns at
  slow and 0.02 ns at fast.
* After the tree, each branch behind a clock gate is measured at slow against
  the free registers' mean. A late branch is tapped on a net above it or near
  it with an earlier arrival, with a delay buffer in front where the tap
  overshoots, and an early one gets a delay buffer. Then each leaf buffer
  whose registers arrive more than 0.03 ns before the mean of all registers
  gets a delay buffer, which aims it 0.04 ns above the mean. Every change is
  kept only if its group comes 20 ps nearer its target, and the groups are
  measured again after each round. The stage made 24 taps, added 210
  ``sg13g2_buf_2`` and removed 2 of the tree's buffers.

Two tries on the way did not work and were taken out. Moving every clock gate
to the middle of its registers before the tree (all 50, up to 928 um) made the
skew at the tree 0.752 ns. Letting leaves be tapped as well as branches gave
135 changes in the first round, the taps loaded the nets that they moved to,
the leaves left there came out up to 0.23 ns late, and the skew at repair was
0.315 ns.

Results
-------

``clock-0`` is the flow of commit d3a2bf9 rebuilt in its own folder, whose DEF
is that of ``build/flow`` (sha256 b23a1b5d), timed with sign-off's
parasitics of that DEF. ``clock-1`` is an earlier form of the fix, whose
branch taps tried only the nets above each gate and whose leaves aimed at the
mean. ``clock-2`` is commit 7f1556c with this record's changes, built twice
from a clean folder with the same DEF (sha256 e54eca16), and timed with the
parasitics of its own sign-off run. Between d3a2bf9 and 7f1556c the flow up
to the final stage and its settings did not change, and the constraint files
changed in their comments only. Skew is max minus min arrival, and for the
loop the largest capture minus launch on a path, in ns.

+-----------------------------+--------+------------------------------+------------------------------+
| Group                       | Corner | ``clock-0``                  | ``clock-2``                  |
|                             |        | min / mean / max, skew       | min / mean / max, skew       |
+=============================+========+==============================+==============================+
| pix_clk registers (5,037)   | slow   | 2.533 / 2.692 / 3.145, 0.612 | 2.594 / 2.717 / 2.872, 0.277 |
+-----------------------------+--------+------------------------------+------------------------------+
| pix_clk SRAM clock pins (8) | slow   | 2.458 / 2.571 / 2.660, 0.203 | 2.448 / 2.585 / 2.688, 0.240 |
+-----------------------------+--------+------------------------------+------------------------------+
| cfg_clk registers (89)      | slow   | 3.186 / 3.190 / 3.194, 0.008 | 2.592 / 2.595 / 2.601, 0.009 |
+-----------------------------+--------+------------------------------+------------------------------+
| Loop paths (28,660)         | slow   | -0.463 to +0.433, 0.463      | -0.206 to +0.187, 0.206      |
+-----------------------------+--------+------------------------------+------------------------------+
| pix_clk registers           | fast   | 1.005 / 1.106 / 1.240, 0.235 | 1.018 / 1.117 / 1.174, 0.156 |
+-----------------------------+--------+------------------------------+------------------------------+
| pix_clk SRAM clock pins     | fast   | 0.983 / 1.055 / 1.100, 0.117 | 0.999 / 1.065 / 1.091, 0.092 |
+-----------------------------+--------+------------------------------+------------------------------+
| cfg_clk registers           | fast   | 1.347 / 1.349 / 1.352, 0.005 | 1.095 / 1.097 / 1.101, 0.005 |
+-----------------------------+--------+------------------------------+------------------------------+
| Loop paths                  | fast   | -0.165 to +0.131, 0.165      | -0.103 to +0.097, 0.103      |
+-----------------------------+--------+------------------------------+------------------------------+

The same report on the stage layouts, with placement estimates, shows what
each change did before routing (pix_clk register skew and loop skew at slow,
then at fast):

+-------------------------------+----------------------+----------------------+
| Layout                        | After the tree       | After repair         |
+===============================+======================+======================+
| ``clock-0``                   | 0.536, 0.399;        | 0.562, 0.409;        |
|                               | 0.241, 0.176         | 0.255, 0.181         |
+-------------------------------+----------------------+----------------------+
| Rules fix alone               | 0.560, 0.415;        | 0.546, 0.398;        |
|                               | 0.254, 0.183         | 0.246, 0.176         |
+-------------------------------+----------------------+----------------------+
| ``clock-1``                   | 0.224, 0.215;        | 0.222, 0.199;        |
|                               | 0.130, 0.099         | 0.131, 0.091         |
+-------------------------------+----------------------+----------------------+
| ``clock-2``                   | 0.195, 0.194;        | 0.185, 0.170;        |
|                               | 0.116, 0.078         | 0.114, 0.067         |
+-------------------------------+----------------------+----------------------+

The estimates read 0.05 to 0.09 ns less skew than sign-off's parasitics of
the routed layout. Branch means moved by 0.10 to 0.17 ns between the two, the
most on the gates tapped on the long nets near the root, about half of it
from routing and half from the via resistance that sign-off's extraction
adds. ``clock-1`` stopped at 0.308 ns by sign-off for that reason, and the
leaf delays of ``clock-2`` take the rest of the margin.

Sign-off
--------

``signoff run signoff/regulus_ht.toml -D flow=build/h3/flow --only
parasitics,corners,slack,constrained,clocks,sdc,exceptions,electrical,routing,antenna``
passed all ten checks on ``clock-1`` and on ``clock-2``. ``clock-0``'s figures
are those of the last whole sign-off run on its DEF.

+----------------------------------------+-------------+-------------+-------------+
| Figure (sign-off)                      | ``clock-0`` | ``clock-1`` | ``clock-2`` |
+========================================+=============+=============+=============+
| Setup WNS, func, slow (ns)             | +0.691      | +0.737      | +0.490      |
+----------------------------------------+-------------+-------------+-------------+
| Setup WNS, shift, slow (ns)            | +9.368      | +9.482      | +9.452      |
+----------------------------------------+-------------+-------------+-------------+
| Hold WNS, func, fast (ns)              | +0.059      | +0.060      | +0.063      |
+----------------------------------------+-------------+-------------+-------------+
| Hold WNS, shift, fast (ns)             | +0.059      | +0.060      | +0.063      |
+----------------------------------------+-------------+-------------+-------------+
| Clock skew, ``clock_skew_ns`` (ns)     | 0.612       | 0.308       | 0.279       |
+----------------------------------------+-------------+-------------+-------------+
| Clock slew at typical (ps)             | 114.2       | 119.0       | 121.4       |
+----------------------------------------+-------------+-------------+-------------+
| Port skew, pix_clk, slow (ns)          | 0.144       | 0.113       | 0.103       |
+----------------------------------------+-------------+-------------+-------------+
| Router violations                      | 0           | 0           | 0           |
+----------------------------------------+-------------+-------------+-------------+
| Mean arrival pix_clk / cfg_clk, slow   | 2.691 /     | 2.727 /     | 2.717 /     |
| (ns)                                   | 3.190       | 2.596       | 2.595       |
+----------------------------------------+-------------+-------------+-------------+

.. code-block:: text

   PASS  slack        39 of 39 items passed, 181 s
   PASS  clocks       16 of 16 items passed, 283 s
   figures: wire_length_um=3.8764e+06 period_ns=8.695 setup_slack_ns=0.49034 hold_slack_ns=0.062692 ...
   SIGNOFF PARTIAL regulus_ht (not signed off): 10 passed; not run: lock, design, bench, ...

The worst setup path of ``clock-2`` is the half-cycle path from
``u_line_buffer.write_address[2]`` to ``u_bank_p1_b0.address_pin[2]`` (the far
west bank), 0.490 ns. A leaf delay buffer launches it 0.14 ns later, and its
transport chain came out of repair with weak buffers, which repair only takes
to its 0.2 ns margin at the placement estimates. The standard-cell area after
the final stage is 679,963 um2 against 680,640 um2, and the hold buffers 327
against 1,591 um2 (flow reports). The clock tree stage took 105 to 109 s in
place of 39 s, and the whole build 194 to 215 s in place of 127 s (4
threads).

Not checked
-----------

* No whole sign-off run was made on ``clock-2``: DRC, LVS, power, IR,
  placement, structure, equivalence and the rest are still to run.
* The project's own checks (scan shift, B readiness, hold share) were not run
  on ``clock-2``. The lower setup margin bears on the B stepping.
* The shift mode's clock skew between the domains is not part of this report;
  it rests on the two means above.
* The sign-off runs of ``clock-1`` and ``clock-2`` read the constraint files
  of commit 7f1556c, and ``clock-0``'s run those of d3a2bf9.
