Timing exceptions: what they cover
==================================

The two modes' constraints hold 14 exceptions: eight path exceptions and two
``set_case_analysis`` in ``regulus_ht_func.sdc``, two path exceptions and two
``set_case_analysis`` in ``regulus_ht_shift.sdc``. The whole sign-off run
``check-1`` on the routed layout (DEF sha256 ``b23a1b5d...``) recorded 8,044
excepted endpoints of 29,151 timed. We broke that figure down from the
reports that sign-off writes for each mode at the slow corner
(``timing/MODE/slow_1p08V_125C/audit.tsv``): a ``covers`` line gives the
endpoints of each exception, a ``between`` line the launch and capture
clocks of its register paths, and the ``after-port`` lines the clocks of the
port paths. Nothing here re-implements sign-off's checks.

Coverage
--------

Line numbers are those of the constraints after this change (run
``so-timing-flow``). The counts are the same in ``check-1``, where the func
lines were 64, 65, 70, 71 and 77 to 80, and the shift lines 60 and 61.

+-------------------------------------------------------------+-------+-----------+----------------------------------+
| Exception (SDC line)                                        | Mode  | Endpoints | Clocks between                   |
+=============================================================+=======+===========+==================================+
| ``set_max_delay 8.695 -to scan_out[*]`` (65)                | func  | 4         | launched by cfg_clk              |
|                                                             |       |           | (``scan_out[0]``) and pix_clk    |
|                                                             |       |           | (the others), no capture clock   |
+-------------------------------------------------------------+-------+-----------+----------------------------------+
| ``set_false_path -hold -to scan_out[*]`` (67)               | func  | 4         | as above                         |
+-------------------------------------------------------------+-------+-----------+----------------------------------+
| ``set_max_delay 8.695 -from {pix_rst_n cfg_rst_n}`` (73)    | func  | 9         | port to pix_clk (``pix_rst_n``)  |
|                                                             |       |           | and cfg_clk (``cfg_rst_n``)      |
+-------------------------------------------------------------+-------+-----------+----------------------------------+
| ``set_false_path -hold -from {pix_rst_n cfg_rst_n}`` (76)   | func  | 9         | as above                         |
+-------------------------------------------------------------+-------+-----------+----------------------------------+
| ``set_max_delay 8.695 -from cfg_clk -to pix_clk`` (82)      | func  | 42        | cfg_clk to pix_clk               |
+-------------------------------------------------------------+-------+-----------+----------------------------------+
| ``set_max_delay 8.695 -from pix_clk -to cfg_clk`` (87)      | func  | 34        | pix_clk to cfg_clk               |
+-------------------------------------------------------------+-------+-----------+----------------------------------+
| ``set_false_path -hold -from cfg_clk -to pix_clk`` (90)     | func  | 42        | cfg_clk to pix_clk               |
+-------------------------------------------------------------+-------+-----------+----------------------------------+
| ``set_false_path -hold -from pix_clk -to cfg_clk`` (92)     | func  | 34        | pix_clk to cfg_clk               |
+-------------------------------------------------------------+-------+-----------+----------------------------------+
| ``set_case_analysis 0 test_mode`` and ``scan_en``           | func  | none      | none                             |
+-------------------------------------------------------------+-------+-----------+----------------------------------+
| ``set_max_delay 20.0 -from {pix_rst_n cfg_rst_n}`` (62)     | shift | 3,933     | port to pix_clk (``pix_rst_n``)  |
|                                                             |       |           | and cfg_clk (``cfg_rst_n``)      |
+-------------------------------------------------------------+-------+-----------+----------------------------------+
| ``set_false_path -hold -from {pix_rst_n cfg_rst_n}`` (64)   | shift | 3,933     | as above                         |
+-------------------------------------------------------------+-------+-----------+----------------------------------+
| ``set_case_analysis 1 test_mode`` and ``scan_en``           | shift | none      | none                             |
+-------------------------------------------------------------+-------+-----------+----------------------------------+
| Total                                                       | func  | 178       |                                  |
|                                                             | shift | 7,866     |                                  |
|                                                             | both  | 8,044     |                                  |
+-------------------------------------------------------------+-------+-----------+----------------------------------+

Sign-off gives counts, not names, so we listed the endpoints ourselves in
the layout tool on the same layout, SPEF and constraints
(``find_timing_paths`` from or to each exception's objects). The counts
agree with sign-off's:

* Scan outputs, 4: ``scan_out[0]`` ends the chain that finishes on
  ``u_cfg_reset_sync.stage2`` (cfg_clk), the other three end on pix_clk
  registers.
* Resets in func, 9: the reset pins of both stages of
  ``u_pix_reset_sync``, ``u_cfg_reset_sync`` and
  ``u_reg_bridge.u_abort_reset_sync`` (recovery checks), and the ``A1``
  input of each synchronizer's test-mode bypass mux, where the raw port path
  ends because ``test_mode`` at 0 cuts the mux there.
* cfg_clk to pix_clk, 42: ``u_regs.command_wdata[31:0]``,
  ``command_addr[7:0]``, ``command_we`` and ``u_request_sync.stage1``, all
  on D.
* pix_clk to cfg_clk, 34: ``u_reg_bridge.rdata_hold[31:0]`` and
  ``u_ack_sync.stage1`` on D, and ``u_reg_bridge.rdata_hold[14]`` on
  ``SCD``. The last is the first chain's step from its lockup latch
  (``scan_lockup``, fed by ``u_regs.high_limit[17]``) into the bridge.
* Resets in shift, 3,933: 3,918 reset pins from ``pix_rst_n``, 14 from
  ``cfg_rst_n``, and the D pin of ``u_reg_bridge.u_abort_sync.stage1``,
  which ``pix_rst_n`` reaches past the abort reset synchronizer's bypass.

Paths inside one clock
----------------------

No data path launched and captured by the same clock is among the excepted
endpoints:

* Every ``between`` line of sign-off's audit names cfg_clk to pix_clk or
  pix_clk to cfg_clk. The other exceptions start at the reset ports or end
  at the scan outputs.
* The audit lists, for each pair of clocks, the endpoints that a path
  between them reaches, once before the exceptions are applied and once
  after. For pix_clk to pix_clk and cfg_clk to cfg_clk the two lists are
  identical in both modes: 14,613 and 186 endpoints in func, 10,123 and 173
  in shift (compared with ``sort`` and ``md5sum`` on ``check-1`` and on
  ``so-timing-flow``).

What changed
------------

No exception was narrowed, and none was added or removed. Some covered more
than their old comments said, and every exception was given the reason for
what it covers:

* The pix_clk to cfg_clk bound and hold cut (lines 87 and 92) also cover the
  scan step into ``u_reg_bridge.rdata_hold[14]/SCD``, where the old comment
  spoke only of the handshake. The library's checks at ``SCD`` carry no
  condition, so the timer checks the step in func although ``scan_en`` is
  held at 0. The step carries nothing there, and shift mode times it with
  both clocks from the tester, so the bound is kept. Narrowing the
  exceptions to the handshake would need a separate exception for the step,
  naming ``scan_lockup`` or the bridge's ``SCD`` pins, which do not exist
  before the scan swap and the stitching. The flow reads these constraints
  from the floorplan on and stops on a name that matches nothing.
* The func reset exceptions (73 and 76) also end at the three bypass mux
  inputs, and the shift ones (62 and 64) at the abort synchronizer's D pin.
  The comments now name both.
* The scan output exceptions (65 and 67) cover all four outputs, although
  one chain ends on cfg_clk. Stitching by location decides which one, so all
  four keep the bound, and the comment says so.

Every exception now has its own reason on the line above it, where before a
comment served a block of two or four. The ``set_case_analysis 0`` on
``scan_en`` notes that the scan data pins are checked anyway, and the
``set_case_analysis 1`` on ``test_mode`` that the SRAM's input checks drop
out in shift. No clock, uncertainty, port delay, load or transition changed.

Runs
----

Since nothing was narrowed, the signed-off layout itself was timed again
with the new constraints, so that any change in the figures could come from
the constraints alone.

* ``so-timing-flow``: ``signoff run signoff/regulus_ht.toml --only
  parasitics,corners,slack,constrained,clocks,sdc,exceptions,electrical -j 4
  --out build/h2/so-timing-flow`` on ``build/flow``, the DEF of ``check-1``
  (same sha256), with the new constraints (func sha256 ``853e87dd...``,
  shift ``3df5ad05...``). Every slack row of the func fast session equals
  ``check-1``'s.
* ``so-timing``: the same checks with ``-D flow=build/h2/flow --out
  build/h2/so-timing``, on a layout rebuilt with ``make gds THREADS=4
  RESULTS_DIR=build/h2/flow SYNTH_DIR=build/h2/synth`` (164 s of stages).
  That layout is not the signed-off one: ``build/flow`` was built with 8
  threads, and ``flow/4_1_clock_tree.tcl`` held uncommitted changes of
  work in progress during the rebuild. A second rebuild with the
  committed constraints (``build/h2/flow_head``) met an again changed
  ``4_1_clock_tree.tcl`` and parted from the first at the clock tree stage,
  with every earlier stage's DEF identical. So neither is a rebuild of a
  commit, and they are kept only as a trial of the new constraints on a
  fresh layout.

+--------------------------+-------------------+--------------------------+-------------------------+
| Figure                   | ``check-1``, old  | ``so-timing-flow``, new  | ``so-timing``, new      |
|                          | constraints       | constraints, same layout | constraints, 4 threads  |
+==========================+===================+==========================+=========================+
| exceptions               | 14                | 14                       | 14                      |
+--------------------------+-------------------+--------------------------+-------------------------+
| excepted_endpoints       | 8,044             | 8,044                    | 8,044                   |
+--------------------------+-------------------+--------------------------+-------------------------+
| timed_endpoints          | 29,151            | 29,151                   | 29,151                  |
+--------------------------+-------------------+--------------------------+-------------------------+
| max_delays_ns            | 28.695            | 28.695                   | 28.695                  |
+--------------------------+-------------------+--------------------------+-------------------------+
| setup_slack_ns           | 0.69117           | 0.69117                  | 0.64163                 |
+--------------------------+-------------------+--------------------------+-------------------------+
| hold_slack_ns            | 0.05938           | 0.05938                  | 0.055163                |
+--------------------------+-------------------+--------------------------+-------------------------+

The lines of ``so-timing-flow``:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   19 of 19 items passed, 130 s
   PASS  slack        39 of 39 items passed, 131 s
   PASS  corners      12 of 12 items passed, 131 s
   PASS  constrained  19 of 19 items passed, 203 s
   PASS  clocks       16 of 16 items passed, 203 s
   PASS  exceptions   3 of 3 items passed, 203 s
   PASS  sdc          23 of 23 items passed, 203 s
   figures: period_ns=8.695 setup_slack_ns=0.69117 hold_slack_ns=0.05938 timed_endpoints=29151
            exceptions=14 excepted_endpoints=8044 max_delays_ns=28.695
   SIGNOFF PARTIAL regulus_ht (not signed off): 8 passed; not run: lock, design, ...

   reasons  0 of 14 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   paths    0 of 14 exceptions match no path in any mode
   blanket  none

and of its func audit:

.. code-block:: text

   covers   set_max_delay  /work/main/constraints/regulus_ht_func.sdc:82  42
   between  set_max_delay  /work/main/constraints/regulus_ht_func.sdc:82  max  1  0  cfg_clk  pix_clk
            u_regs.command_wdata[24]$_DFFE_PP_/D
   covers   set_max_delay  /work/main/constraints/regulus_ht_func.sdc:87  34
   between  set_max_delay  /work/main/constraints/regulus_ht_func.sdc:87  max  1  0  pix_clk  cfg_clk
            u_reg_bridge.rdata_hold[14]$_DFFE_PP_/SCD

Not checked
-----------

* The audit runs at the slow corner only, so the coverage is that corner's.
  The exceptions name ports and clocks, so we expect the same endpoints at
  the other corners, but did not list them.
* ``so-timing`` ran on a layout built from uncommitted flow scripts (above).
* ``record`` was not run. The figures that it compares are unchanged in
  ``so-timing-flow``.
* The edit of ``regulus_ht_func.sdc`` made ``build/synth/regulus_ht.v`` older
  than its prerequisite, and a make run of another build then synthesized
  it again in ``build/synth``. The new netlist has the sha256 that ``check-1``
  recorded (``556366c4...``).
