Path groups: setup and hold by group on the signed-off layout
=============================================================

We timed the routed layout of ``build/flow`` (``6_final.odb``, whose DEF has
sha256 ``b23a1b5d...``, the layout on which the whole sign-off run
``check-1`` passed) by path group, with sign-off's own parasitics of that
layout (run ``a_para``, parasitics only, same DEF hash). The run is
``path-groups-1``, made in ``build/h2/path_groups`` from commit d3a2bf9 with
the uncommitted ``scripts/path_groups.*``, ``scripts/timing_reports.mk`` and
the constraints as the exceptions record ("Timing exceptions") leaves them,
which differ from the commit in comments only:

.. code-block:: text

   make path-groups PATH_GROUPS_DIR=build/h2/path_groups \
     PATH_GROUPS_SPEF_DIR=build/signoff/a_para/parasitics \
     PATH_GROUPS_REFERENCE=build/signoff/check-1/report.json

The target runs the layout tool on ``scripts/path_groups.tcl`` once for each
mode and corner (func and shift, slow and fast), as sign-off times them: the
database, the corner's Liberty and SPEF, the mode's SDC with the SPEF read
again after it, propagated clocks, on-chip variation and recovery and removal
checks. A session takes about 4 s. ``scripts/path_groups.py`` then takes the
worst setup path of each group at the slow corner and the worst hold path at
the fast corner over both modes, and compares the overall figures with the
sign-off report that it is given. The four sessions and the table took 24 s.
The database defaults to ``$(RESULTS_DIR)/6_final.odb`` (``PATH_GROUPS_DB``)
and the parasitics to those of ``make signoff``. The layout tool served for
every step, so OpenROAD was not needed.

Groups
------

The groups are written in ``scripts/path_groups.tsv`` as expressions on
pin names, from the registers that the plan names for each stage.

+--------------------------+---------------------------------------------------------+-----------+
| Group                    | Paths                                                   | Endpoints |
+==========================+=========================================================+===========+
| Loop stage L1            | into ``g_unit[k].u_distance_unit.difference`` (D)       | 540       |
+--------------------------+---------------------------------------------------------+-----------+
| Loop stage L2            | into ``distance`` and ``candidate`` of each unit (D)    | 730       |
+--------------------------+---------------------------------------------------------+-----------+
| Loop stage L3            | into ``u_select.winner`` and ``winner_candidate`` (D)   | 64        |
+--------------------------+---------------------------------------------------------+-----------+
| SRAM read capture        | from each SRAM's ``A_CLK`` into its bank's ``read_data``| 480       |
+--------------------------+---------------------------------------------------------+-----------+
| SRAM address and data,   | into the falling-edge ``address_pin``, ``data_pin``,    | 576       |
| into the falling-edge    | ``enable_pin``, ``write_pin`` and ``read_pin``          |           |
| registers                | registers (rising to falling edge)                      |           |
+--------------------------+---------------------------------------------------------+-----------+
| SRAM address and data,   | into the SRAM's ``A_ADDR``, ``A_DIN``, ``A_MEN``,       | 576       |
| falling-edge registers   | ``A_WEN`` and ``A_REN`` (falling to rising edge), func  |           |
| to the SRAM              | only                                                    |           |
+--------------------------+---------------------------------------------------------+-----------+
| Pixel ports              | from ``pix_in_*`` inputs, to ``pix_in_ready``           | 107       |
+--------------------------+---------------------------------------------------------+-----------+
| Drop ports               | from ``drop_out_ready``, to ``drop_out_*`` outputs      | 49        |
+--------------------------+---------------------------------------------------------+-----------+
| Register port            | from ``reg_*`` inputs, to ``reg_ack`` and ``reg_rdata`` | 79        |
+--------------------------+---------------------------------------------------------+-----------+
| Crossings                | launched by one clock and captured by the other         | 76        |
+--------------------------+---------------------------------------------------------+-----------+
| Recovery and removal     | into every ``RESET_B``                                  | 3,932     |
+--------------------------+---------------------------------------------------------+-----------+
| Scan chains              | into every scan data pin (``SCD``)                      | 5,126     |
+--------------------------+---------------------------------------------------------+-----------+

Endpoints are those with a setup path in func at the slow corner. The SRAM's
input checks hold only while ``A_MEN`` is high, and ``test_mode`` keeps it
low in shift, so the group of the SRAM pins is searched in func alone. We added
the scan group because the worst hold path of the block lies in it. Registers outside all
groups (weighting, transport, register file, output stage) are seen only in
the overall row.

Results
-------

Slack in ns, with the mode or modes that give it. The table is the
output of ``scripts/path_groups.py`` for this run.

+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+
| Group                                                     | Setup, slow (ns) | Worst setup path                                                                                                 | Hold, fast (ns)      | Worst hold path                                                                                                    |
+===========================================================+==================+==================================================================================================================+======================+====================================================================================================================+
| Loop stage L1                                             | +1.233 (func)    | ``u_input_stage.base_sof$_DFF_PN0_`` to ``g_unit[3].u_distance_unit.difference[25]$_DFF_PN0_/D``                 | +0.136 (func, shift) | ``u_regs.entry_color[328]$_DFFE_PN0P_`` to ``g_unit[6].u_distance_unit.difference[45]$_DFF_PN0_/D``                |
+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+
| Loop stage L2                                             | +1.032 (func)    | ``g_unit[0].u_distance_unit.difference[13]$_DFF_PN0_`` to ``g_unit[0].u_distance_unit.distance[18]$_DFF_PN0_/D`` | +0.131 (func, shift) | ``g_unit[2].u_distance_unit.difference[44]$_DFF_PN0_`` to ``g_unit[2].u_distance_unit.candidate[44]$_DFF_PN0_/D``  |
+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+
| Loop stage L3                                             | +0.959 (func)    | ``g_unit[8].u_distance_unit.distance[1]$_DFF_PN0_`` to ``u_select.winner_candidate[45]$_DFF_PN0_/D``             | +0.229 (func, shift) | ``g_unit[9].u_distance_unit.candidate[48]$_DFF_PN0_`` to ``u_select.winner_candidate[48]$_DFF_PN0_/D``             |
+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+
| SRAM read capture                                         | +1.082 (func)    | ``u_line_buffer.u_bank_p1_b1.u_sram`` to ``u_line_buffer.u_bank_p1_b1.read_data[31]$_DFF_P_/D``                  | +2.094 (func, shift) | ``u_line_buffer.u_bank_p0_b2.u_sram`` to ``u_line_buffer.u_bank_p0_b2.read_data[7]$_DFF_P_/D``                     |
+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+
| SRAM address and data, into the falling-edge registers    | +0.691 (func)    | ``u_line_buffer.write_address[2]$_DFFE_PN0P_`` to ``u_line_buffer.u_bank_p1_b0.address_pin[2]$_DFF_N_/D``        | +4.489 (func)        | ``u_line_buffer.bank_request[5]$_DFF_PN0_`` to ``u_line_buffer.u_bank_p1_b1.enable_pin$_DFF_NN0_/D``               |
+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+
| SRAM address and data, falling-edge registers to the SRAM | +1.603 (func)    | ``u_line_buffer.u_bank_p0_b0.address_pin[3]$_DFF_N_`` to ``u_line_buffer.u_bank_p0_b0.u_sram/A_ADDR[3]``         | +4.070 (func)        | ``u_line_buffer.u_bank_p0_b0.data_pin[51]$_DFF_N_`` to ``u_line_buffer.u_bank_p0_b0.u_sram/A_DIN[51]``             |
+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+
| Pixel ports                                               | +1.667 (func)    | ``pix_in_sof`` to ``u_input_stage.skid_head[39]$_DFFE_PN0P_/D``                                                  | +0.137 (func, shift) | ``u_input_stage.pix_in_ready$_DFF_PN0_`` to ``pix_in_ready``                                                       |
+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+
| Drop ports                                                | +2.245 (func)    | ``drop_out_ready`` to ``u_output_stage.head[2]$_DFFE_PN0P_/D``                                                   | +0.120 (func, shift) | ``drop_out_ready`` to ``u_output_stage.count[0]$_DFF_PN0_/D``                                                      |
+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+
| Register port                                             | +7.200 (func)    | ``reg_req`` to ``u_reg_bridge.xfer_wdata[31]$_DFFE_PP_/D``                                                       | +0.065 (func, shift) | ``reg_req`` to ``u_reg_bridge.state[2]$_DFFE_PN0P_/D``                                                             |
+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+
| Crossings                                                 | +6.668 (func)    | ``u_regs.rdata_hold[28]$_DFFE_PP_`` to ``u_reg_bridge.rdata_hold[28]$_DFFE_PP_/D``                               | +0.259 (shift)       | ``u_regs.ack$_DFF_PN0_`` to ``u_reg_bridge.u_ack_sync.stage1$_DFF_PN0_/D``                                         |
+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+
| Recovery and removal                                      | +0.708 (func)    | ``u_pix_reset_sync.stage2$_DFF_PN0_`` to ``u_line_buffer.u_bank_p0_b2.enable_pin$_DFF_NN0_/RESET_B``             | +0.318 (func)        | ``u_cfg_reset_sync.stage2$_DFF_PN0_`` to ``u_reg_bridge.u_abort_sync.stage1$_DFF_PN0_/RESET_B``                    |
+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+
| Scan chains (scan data pins)                              | +0.916 (func)    | ``scan_in[1]`` to ``u_line_buffer.u_bank_p0_b1.data_pin[20]$_DFF_N_/SCD``                                        | +0.059 (func, shift) | ``g_unit[5].u_distance_unit.candidate[44]$_DFF_PN0_`` to ``g_unit[3].u_distance_unit.candidate[44]$_DFF_PN0_/SCD`` |
+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+
| All paths                                                 | +0.691 (func)    | ``u_line_buffer.write_address[2]$_DFFE_PN0P_`` to ``u_line_buffer.u_bank_p1_b0.address_pin[2]$_DFF_N_/D``        | +0.059 (func, shift) | ``g_unit[5].u_distance_unit.candidate[44]$_DFF_PN0_`` to ``g_unit[3].u_distance_unit.candidate[44]$_DFF_PN0_/SCD`` |
+-----------------------------------------------------------+------------------+------------------------------------------------------------------------------------------------------------------+----------------------+--------------------------------------------------------------------------------------------------------------------+

Notes on the rows:

* The crossings' setup figure is against the set_max_delay bound of one
  pixel clock period, not a clock edge. Their hold is cut in func, so the
  hold figure is shift's, where both clocks come from the tester.
* Where a figure names both modes, they agree within half a picosecond.
* The slowest L1 path starts at ``u_input_stage.base_sof``, which clears the
  feedback at a page start, and runs through the add, round and clamp in
  ``u_select`` into the subtractor of unit 3. From the base sum the slack is
  +1.236 ns, and from the fed-back candidate (``u_select.winner_candidate``)
  +1.361 ns, by the same session's timer in a search of our own.

Against sign-off
----------------

The overall figures, as ``scripts/path_groups.py`` printed them against run
``check-1``:

.. code-block:: text

   setup: +0.69067 ns here, +0.69117 ns in sign-off's setup_slack_ns, difference -0.50 ps
   hold: +0.05936 ns here, +0.05938 ns in sign-off's hold_slack_ns, difference -0.02 ps

Both worst paths are the same as sign-off's (setup/func/slow and
hold/func/fast items of ``check-1``). The other figures that both report
agree as closely: recovery +0.7078 against +0.70841 ns, removal +0.3176
against +0.31751 ns, shift setup at slow +9.3698 against +9.3681 ns. The two
timers read the same SPEF and SDC, but sign-off reads its own import of the
DEF and the layout tool reads its database. We did not trace the last
picoseconds further.

The worst functional hold path
------------------------------

The worst hold path in func, +0.059 ns at the fast corner, runs from the Q of
``g_unit[5].u_distance_unit.candidate[44]`` to the scan data pin of
``g_unit[3].u_distance_unit.candidate[44]``. It is one step of a scan chain.
The stitching joined the two flops, which stand 7.6 um apart in the loop
cluster, on the Q net that also feeds the L3 candidate pick in ``u_select``.
Nothing but 0.6 ps of wire lies between them.

It is the worst because a bare scan step here crosses between two gated
clock branches. Each register is clocked through its unit's L2 clock gate
(``u_square_gate``). At the fast corner the launch clock reaches its flop at
0.954 ns and the capture clock at 1.162 ns, because unit 3's branch has four
buffer levels below its gate and unit 5's has three. After 0.066 ns of
reconvergence credit the capture clock is 0.142 ns late. The clock-to-Q of
0.146 ns, a library hold time of -0.094 ns and the 0.040 ns hold uncertainty
then leave 0.059 ns. Hold repair stops at its margin of 0.06 ns
(``HOLD_MARGIN``), and the next two paths in sign-off's hold report
(+0.0648 and +0.0755 ns) are scan steps between gated branches too.

It is a scan path timed in func. ``scan_en`` is not free in the functional
SDC: ``set_case_analysis 0`` holds it. But the setup and hold checks at
``SCD`` of ``sg13g2_sdfrbpq`` carry no ``when`` condition in the Liberty
(only the cell's clock-to-Q arcs are split by ``SCE``), so the timer checks
the scan data pin whatever ``SCE`` holds. The SRAM's input checks, which do
carry ``when : "A_MEN"``, are the contrast: they drop out in shift. In
functional operation the flop's mux selects D, so the value at ``SCD`` is
never captured and this check guards nothing there. In shift it is real, and
sign-off's worst shift hold is the same path (+0.059381 ns), with the same
clock arrivals as in func. The worst functional hold on a data pin
is +0.065 ns, from ``reg_req`` to ``u_reg_bridge.state[2]``, and the loop
stages have +0.131 ns or more.

The script on a bad input
-------------------------

A group that matches no path, an expression that matches no pin, or a
loaded net without parasitics stops a session with an error, and make then
fails. It was seen three times on this layout, the first two with copies of
the group table in ``/tmp``:

* The first table searched the SRAM pins in both modes. Written again with
  ``sed 's/^\(sram_pins\t[^\t]*\t\)func\t/\1func,shift\t/'
  scripts/path_groups.tsv``, it stops the shift session (make exit 2):

  .. code-block:: text

     Error: path_groups.tcl, 158 groups that match no path in shift at slow: sram_pins

* With ``u_select\.(winner|winner_candidate)`` misspelt as
  ``u_select\.(winer|winner_candidat)`` in the L3 line, the first session
  stops (make exit 2):

  .. code-block:: text

     Error: path_groups.tcl, 98 '^u_select\.(winer|winner_candidat)\[\d+\][^/]*/D$' matches no pin or port

* Given the parasitics of another layout (``PATH_GROUPS_SPEF_DIR`` set to
  those of the rebuilt layout of run ``so-timing``), the first session
  stops (make exit 2):

  .. code-block:: text

     Error: path_groups.tcl, 50 clock_balance11667/X drives a loaded net that
     build/h2/so-timing/parasitics/slow_1p08V_125C.spef does not annotate

Not covered
-----------

* The typical corner is not reported, nor hold at slow or setup at fast,
  although each session lists them in its ``.tsv``.
* Each group counts an endpoint once, by its worst path. Paths that share
  no group are seen only in the overall row.
* A session fails without the SPEF of its corner, and where a loaded net has
  no parasitics in it. It does not prove that the SPEF was extracted from
  this database, only that it covers every loaded net.
