eco-c: the C stepping's functional ECO
======================================

Revision C is B's routed database with the register bridge's patch
(``eco/c/rtl.patch``) made at the nets that it changes. The ECO is a set of
make stages in ``eco/c/``, beside B's. It starts from
``build/flow_b/6_final.odb`` as ``make gds-b`` rebuilds it and from sign-off's
parasitics of that layout, and writes C to ``build/flow_c/``. ``make gds-c``
runs it, and each stage reruns when its script, its settings, C's or B's
constraints, or the content of B's database change.

C was built four times on B as ``make gds-b`` rebuilds it, the B of release
1.3 (DEF sha256 0f943ec6...):

* ``eco-c-1`` (commit 2b0f75f) had the tag load on issue and one register on
  an upper tap of the pixel clock tree. Its whole sign-off run passed every
  check but ``frozen``, which had no exceptions yet, and ``record``.
* ``eco-c-2`` (commit a1098ce) took the tag fix of DR26 (the tag follows the kept tag while a
  new access waits). ``make checks-c`` then found ``u_regs.kept_tag`` on
  ``clknet_leaf_3_clock_root_net_11169``, which drives three tree buffers and
  two SRAM clock gates: the register was clocked 0.55 ns ahead of every
  other at slow, and the pixel-clock skew rose from 0.281 to 0.833 ns.
* ``eco-c-3`` (commit 78977d3) hung new registers only on leaves that drive register clock
  pins alone, and kept B's hold margin of 40 ps. Its repair added 32 hold
  buffers on paths of B that sign-off passes at 40 to 42 ps, because the
  repair now reads sign-off's own parasitics of B.
* ``eco-c-4`` (commit 244c6a0) repairs hold with a 20 ps margin. It is the delivered C, and
  the figures below are its own.

Stages
------

+------------------+---------------------------------------------------------------+-------+
| Stage            | What it does                                                  | Time  |
+==================+===============================================================+=======+
| parasitics of B  | ``signoff run --only parasitics`` on B, SPEF per corner       | 103 s |
+------------------+---------------------------------------------------------------+-------+
| ``1_patch``      | B's cells listed, fill removed, incremental global route      | 1 s   |
|                  | opened, objects found by query, seven registers and ten gates |       |
|                  | added, cells placed and legalized with B's cells locked, new  |       |
|                  | registers hung on the nearest register leaf with room and     |       |
|                  | stitched, touched wires destroyed, global route closed        |       |
+------------------+---------------------------------------------------------------+-------+
| ``2_repair``     | C's modes at both corners on B's sign-off SPEF, slew repair   | 14 s  |
|                  | with the test ports' case analysis lifted, setup repair, hold |       |
|                  | repair at 20 ps, legalization of new and resized cells only   |       |
+------------------+---------------------------------------------------------------+-------+
| ``3_route``      | detailed route of the touched nets, antenna check, fill       | 2 s   |
+------------------+---------------------------------------------------------------+-------+
| ``4_final``      | database, DEF and netlist, counts against B, router and       | 10 s  |
|                  | antenna checks, stop on a miss of C's goals                   |       |
+------------------+---------------------------------------------------------------+-------+
| ``5_parasitics`` | sign-off's extraction of C's final DEF, SPEF per corner       | 19 s  |
+------------------+---------------------------------------------------------------+-------+
| ``5_check``      | B's corner check on C under C's constraints, one session a    | 7 s   |
|                  | corner, stop on any miss                                      |       |
+------------------+---------------------------------------------------------------+-------+
| ``6_2_gds``      | A's GDS merge on C's DEF                                      | 7 s   |
+------------------+---------------------------------------------------------------+-------+

The times are those of ``eco-c-4`` on 4 threads.

The patch at the nets
---------------------

Every object is found from the registers of the RTL and their pins, and the
stage stops if a query finds none or more than one:

* issue is the enable of the address holding register's AND-OR gate whose
  data pin is not reached from ``reg_addr[0]`` (``net4136`` in B),
* the abort reset synchronizer's output is the D net of
  ``u_reg_bridge.u_abort_sync.stage1`` (``u_reg_bridge._209_``),
* ``reg_req`` is the port's net past its input buffer, the bridge's request
  is the Q net of ``u_reg_bridge.request``,
* start and access are the D and Q nets of ``u_regs.access``, and the
  inverted access is taken from an inverter on access with room for two loads,
* the write enable is the NAND gate on both access and ``u_regs.command_we``
  (``u_regs._04542_``), whose ``command_we`` pin now takes
  ``command_we`` AND NOT repeat.

+------------------------------------------+--------------------+----------------------------------------------+
| New cell                                 | Cell               | Function                                     |
+==========================================+====================+==============================================+
| ``u_reg_bridge.request_fresh$_DFFE_PN1P_`` | sg13g2_sdfrbpq_1 | ``request_fresh``, held inverted as in       |
|                                          |                    | synthesis                                    |
+------------------------------------------+--------------------+----------------------------------------------+
| ``u_reg_bridge.xfer_tag$_DFFE_PN0P_``    | sg13g2_sdfrbpq_1   | access tag                                   |
+------------------------------------------+--------------------+----------------------------------------------+
| ``u_reg_bridge.u_kept_sync.stage1``,     | sg13g2_sdfrbpq_1   | kept-tag synchronizer                        |
| ``stage2``                               |                    |                                              |
+------------------------------------------+--------------------+----------------------------------------------+
| ``u_regs.command_tag$_DFFE_PP_``         | sg13g2_sdfrbpq_1   | tag captured with the command, no reset      |
+------------------------------------------+--------------------+----------------------------------------------+
| ``u_regs.kept_tag$_DFFE_PN0P_``,         | sg13g2_sdfrbpq_1   | kept tag and its valid bit                   |
| ``u_regs.kept_valid$_DFFE_PN0P_``        |                    |                                              |
+------------------------------------------+--------------------+----------------------------------------------+
| ``u_reg_bridge.eco_c_*``                 | a21o, nor2, inv,   | ``request_fresh`` next state, tag load,      |
|                                          | mux2               | kept tag inverted, tag next state            |
+------------------------------------------+--------------------+----------------------------------------------+
| ``u_regs.eco_c_*``                       | 2 mux2, nand2b,    | tag capture, kept tag, valid bit, compare,   |
|                                          | xnor2, nand2, and2 | repeat, write enable                         |
+------------------------------------------+--------------------+----------------------------------------------+

The bridge's registers sit at x = 375 to 410 um beside ``u_reg_bridge.request``
and hang on ``clknet_leaf_1``, ``_2``, ``_3`` and ``_4_cfg_clk``. They are
stitched in chain 0 after ``u_reg_bridge.request``, behind the lockup latch.
The register file's sit at x = 579 to 605 um beside ``u_regs.access``, hang on
pixel-clock leaves 23, 25 and 26 and are stitched after ``u_regs.access``.
The tie-high of ``command_tag`` is an existing one with room.

.. image:: eco_c_region.png

The changed region from x = 330 to 660 um and y = 260 to 380 um: the patch's
cells in green, the repair's cells in cyan (``make picture-c``).

Result
------

+-----------------------------------+--------------------------------------+
| Figure                            | ``eco-c-4``                          |
+===================================+======================================+
| Cells added                       | 23: 17 of the patch, 3 slew buffers, |
|                                   | 3 hold buffers                       |
+-----------------------------------+--------------------------------------+
| Cells resized                     | 1 (``load_slew13523``, buf_1 to      |
|                                   | buf_2)                               |
+-----------------------------------+--------------------------------------+
| Cells moved, removed              | 0, 0                                 |
+-----------------------------------+--------------------------------------+
| Nets routed again                 | 39 by the patch, 109 in all          |
+-----------------------------------+--------------------------------------+
| Hold-buffer share                 | 0.20% (B 0.20%)                      |
+-----------------------------------+--------------------------------------+
| Router and antenna violations     | 0, 0                                 |
+-----------------------------------+--------------------------------------+
| ``5_check``                       | 39 of 39 targets met at three        |
|                                   | corners                              |
+-----------------------------------+--------------------------------------+

The slew buffers and one hold buffer sit on B's nets whose sign-off edges lie
between 0.9 and 1.0 ns or whose hold slack lies under 20 ps plus the
estimate. The other two hold buffers are on the new paths
``command_tag_next`` and ``kept_tag`` into the bridge's synchronizer.

Setup at slow and hold at fast by path group, ``make path-groups`` on B with
B's sign-off SPEF and on C with ``5_parasitics``:

+-----------------------------------------------+---------+---------+--------+--------+
| Group                                         | B setup | C setup | B hold | C hold |
+===============================================+=========+=========+========+========+
| Loop stage L1                                 | +1.366  | +1.373  | +0.159 | +0.159 |
+-----------------------------------------------+---------+---------+--------+--------+
| Loop stage L2                                 | +1.261  | +1.261  | +0.127 | +0.127 |
+-----------------------------------------------+---------+---------+--------+--------+
| Loop stage L3                                 | +1.064  | +1.064  | +0.220 | +0.220 |
+-----------------------------------------------+---------+---------+--------+--------+
| SRAM read capture                             | +1.152  | +1.152  | +2.059 | +2.059 |
+-----------------------------------------------+---------+---------+--------+--------+
| SRAM address and data, into falling-edge regs | +0.518  | +0.520  | +4.467 | +4.467 |
+-----------------------------------------------+---------+---------+--------+--------+
| Falling-edge registers to the SRAM            | +1.502  | +1.507  | +4.046 | +4.045 |
+-----------------------------------------------+---------+---------+--------+--------+
| Pixel ports                                   | +1.558  | +1.558  | +0.117 | +0.118 |
+-----------------------------------------------+---------+---------+--------+--------+
| Drop ports                                    | +2.315  | +2.315  | +0.129 | +0.129 |
+-----------------------------------------------+---------+---------+--------+--------+
| Register port                                 | +7.616  | +7.610  | +0.085 | +0.052 |
+-----------------------------------------------+---------+---------+--------+--------+
| Crossings                                     | +7.348  | +7.342  | +0.153 | +0.152 |
+-----------------------------------------------+---------+---------+--------+--------+
| Recovery and removal                          | +0.752  | +0.752  | +0.296 | +0.269 |
+-----------------------------------------------+---------+---------+--------+--------+
| Scan data pins                                | +1.000  | +1.000  | +0.042 | +0.041 |
+-----------------------------------------------+---------+---------+--------+--------+
| All paths                                     | +0.518  | +0.520  | +0.042 | +0.041 |
+-----------------------------------------------+---------+---------+--------+--------+

The register port's hold falls to +0.052 ns on ``reg_req`` into
``request_fresh``, and removal to +0.269 ns on the abort reset synchronizer
into ``u_kept_sync.stage2``.

Clock insertion and skew at the registers, from ``make checks-c`` (arrival
midway between early and late, in ns):

+---------------------+--------+--------------+-------+--------------+-------+
| Clock               | Corner | B mean       | B     | C mean       | C     |
|                     |        | (count)      | skew  | (count)      | skew  |
+=====================+========+==============+=======+==============+=======+
| cfg_clk registers   | slow   | 2.595 (89)   | 0.009 | 2.613 (93)   | 0.015 |
+---------------------+--------+--------------+-------+--------------+-------+
| pix_clk registers   | slow   | 2.723 (5037) | 0.281 | 2.723 (5040) | 0.281 |
+---------------------+--------+--------------+-------+--------------+-------+
| cfg_clk registers   | fast   | 1.097 (89)   | 0.005 | 1.103 (93)   | 0.006 |
+---------------------+--------+--------------+-------+--------------+-------+
| pix_clk registers   | fast   | 1.120 (5037) | 0.161 | 1.120 (5040) | 0.161 |
+---------------------+--------+--------------+-------+--------------+-------+

The four cfg_clk sinks arrive 14 to 20 ps after B's latest at slow, on
leaves that gained one load each, and the pixel-clock sinks fall within B's
range. ``eco-c-3`` gave the same figures. ``make proof-c`` proved
``eco-c-4``'s netlist equal to the patched RTL in 158 s.

Not checked here
----------------

* The repair estimates the wires of the nets that it changes, so ``5_check``
  and sign-off judge C on a new extraction. ``5_check`` reuses B's corner
  script, whose failure message names B.
* The hold margin of 20 ps was not swept. It was set from B's worst hold
  slack on its own sign-off parasitics (40 to 42 ps), and C's sign-off run
  judges the result.
