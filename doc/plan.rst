Regulus-HT plan and specification
==================================

Regulus-HT turns one 2,048-pixel stripe of six-ink pixels (C, M, Y, K, light C,
light M) into 12-bit drop codes by vector error diffusion. It is one flat block,
``regulus_ht``, in IHP SG13G2, clocked at 115 MHz, with eight
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs. The printer controller places it four
times, once per stripe of the print bar. A second speed grade,
``regulus_ht_130``, builds the same RTL at 130 MHz (Speed grade at 130 MHz).
The C stepping, ``regulus_ht_c``, is an ECO on B's layout that changes the
register bridge and the register file (Revision C). The derivative
``regulus_ht_d`` builds C's function with four 1024x64 SRAMs in a smaller
outline of its own (Derivative D). Revision D1, ``regulus_ht_d1``, has D's
RTL and layout under its own name and sign-off (Revision D1).

This document is the specification. The ports and the register map are in
the interface description ("Regulus-HT interface"). The bit-exact reference model in
``model/`` follows this document, and where the two disagree this document is
right and the model is wrong.

Function
--------

Pixels arrive in processing order on a valid/ready stream. Each carries six
8-bit ink values and three flags (start of line, end of line, start of
frame). For every pixel the block sends one drop code on a valid/ready output
stream, in the same order, with the flags that its own position count gives.

A page is a run of lines of ``L`` pixels each, where ``L`` is the working line
length (1 to 2,048). The color converter sends every second line reversed, so
line ``n`` of a page (counted from 0) runs left to right when ``n`` is even and
right to left when ``n`` is odd. Pixel ``j`` of line ``n`` (``j`` counted in
arrival order from 0) therefore sits at position

* ``x = j`` for even ``n``,
* ``x = L - 1 - j`` for odd ``n``.

The direction of line ``n`` is ``dir = +1`` for even ``n`` and ``-1`` for odd
``n``.

Arithmetic
~~~~~~~~~~

All values are integers. Channel ``i`` runs over the six inks in the order
C, M, Y, K, LC, LM. Errors carried between pixels are kept in half units
(units of 1/2 of an ink level). ``>>>`` is an arithmetic right shift, which
rounds toward minus infinity.

For the pixel at position ``x`` of line ``n``, with input values ``in_i``:

1. The sum in half units is ``s_i = 2 * in_i + down_i(x) + fb_i``.
2. The corrected value is ``v_i = (s_i + 1) >>> 1`` (round half up), clamped
   to the working limits: ``c_i = min(max(v_i, low_i), high_i)``.
3. For every enabled entry ``k`` of the drop table, with colorant values
   ``P_k,i``, the difference is ``d_k,i = c_i - P_k,i`` (9-bit signed) and the
   distance is ``D_k = sum over i of d_k,i * d_k,i`` (at most 390,150, 19 bits).
4. The winner ``w`` is the enabled entry with the smallest ``D_k``. Ties go to
   the lower index. A disabled entry never wins.
5. The drop code sent is the winner's 12-bit code ``code_w``.
6. The error is ``e_i = d_w,i`` (-255 to 255).

A weighted term of an error, in half units, is

``t_m(e) = (m * e + 4) >>> 3``  for weights ``m`` of 7, 5, 3 and 1 (sixteenths).

Each term is rounded on its own, so ``t_7(e) + t_5(e) + t_3(e) + t_1(e)`` need
not equal ``2 * e``.

Feedback along the line
~~~~~~~~~~~~~~~~~~~~~~~

``fb_i`` comes from the pixel processed just before, in processing order:

* pixel ``j > 0`` of a line: ``fb_i = t_7(e_i)`` of pixel ``j - 1`` of the same
  line (its right neighbour in the line's direction);
* pixel 0 of line ``n >= 1``: ``fb_i = t_5(e_i)`` of the last pixel of line
  ``n - 1``, which sits at the same position, directly above;
* pixel 0 of line 0: ``fb_i = 0``.

The last pixel of a line sends no 7/16 term, because its right neighbour lies
off the line.

Down errors
~~~~~~~~~~~

Line 0 has ``down_i(x) = 0`` everywhere. For a line ``n >= 1``, let ``E(p)``
be the error vector of line ``n - 1`` at position ``p`` and ``d'`` the
direction of line ``n - 1``. Then

``down_i(x) = t_3(E_i(x + d')) + t_5(E_i(x)) + t_1(E_i(x - d'))``

where a term whose position lies outside ``0 .. L - 1`` is left out, and where
the ``t_5`` term is left out at the first position of line ``n`` (the last
position of line ``n - 1``), because that pixel receives it as ``fb``. The
result is serpentine Floyd-Steinberg diffusion in which weights that fall off
the line are lost. ``down_i`` lies within -288 to 288 half units, and is stored
as a signed 10-bit value.

Worked example, one ink, ``L = 2``, one entry at 0 and one at 255, both
enabled, limits 0 and 255: line 0 is (100, 100), line 1 is (100, 100).

* Line 0, ``x = 0``: ``s = 200``, ``c = 100``, nearest 0, ``e = 100``.
* Line 0, ``x = 1``: ``fb = t_7(100) = 88``, ``s = 288``, ``c = 144``, nearest
  255, ``e = -111``.
* Line 1 runs right to left. ``x = 1``: ``down = t_1(E(0)) = 13`` (the
  ``t_5`` term arrives as ``fb = t_5(-111) = -69``), ``s = 200 + 13 - 69 =
  144``, ``c = 72``, nearest 0, ``e = 72``.
* Line 1, ``x = 0``: ``down = t_3(E(1)) + t_5(E(0)) = -42 + 63 = 21``,
  ``fb = t_7(72) = 63``, ``s = 284``, ``v = 142``, nearest 255, ``e = -113``.

Position count and flags
~~~~~~~~~~~~~~~~~~~~~~~~

The block's own count decides where lines end. A pixel with ``pix_in_sof``
set starts a page: it becomes pixel 0 of line 0, whatever the count was. After
the last pixel of a line (``j = L - 1``) the next pixel is pixel 0 of the next
line. The input flags ``pix_in_sol`` and ``pix_in_eol`` are only compared with
the count. A pixel whose ``sol`` differs from ``j == 0``, or whose ``eol``
differs from ``j == L - 1``, sets the sticky status bit ``FLAG_ERROR`` and is
processed by the count.

Every drop code leaves with ``drop_out_sol`` set for ``j == 0``,
``drop_out_eol`` for ``j == L - 1`` and ``drop_out_sof`` for pixel 0 of line 0.
With ``L = 1`` every pixel has both ``sol`` and ``eol``.

Page start
~~~~~~~~~~

``sof`` flushes all running state. The ``sof`` pixel gets ``fb = 0`` and
``down = 0``, and its line gets no down errors from the previous page. A
``sof`` in mid-line ends that line where it stands: its codes have been sent,
and its errors are dropped.

Enable and dropping
~~~~~~~~~~~~~~~~~~~

``pix_in_ready`` is low while ``CTRL.ENABLE`` is clear, which it is after a
pixel reset. After every write that sets ``ENABLE`` while it was clear, the
block drops each accepted pixel, with no drop code, until a pixel with ``sof``
arrives. The status bit ``DROPPING`` shows this. Dropped pixels are not
compared with the count and never set ``FLAG_ERROR``. The ``sof`` pixel and all
that follow are processed. A write that clears ``ENABLE`` stops the input from
the next cycle on. Pixels already accepted are processed and sent.
``pix_in_ready`` is registered from ``ENABLE``, so the port can still take a
pixel on the ``pix_clk`` edge after the write. That pixel belongs to the
running page and is processed with its configuration, and the page ends once
it has left the code lookup.

A page can run with no entry enabled only if ``ENABLE`` is set before the first
accepted apply after a pixel reset. Every pixel then gets code 0 and an error
of zero.

Configuration and apply
~~~~~~~~~~~~~~~~~~~~~~~

The register file holds a staging copy and a working copy of the line length,
the entry enables, the clamp limits and the drop table. The host writes the
staging copy. Writing ``APPLY`` asks for the staging copy to become the
working copy:

* The staging copy is checked at once. It is refused when no entry below
  ``N_COMB`` is enabled, when the line length is outside 1 to 2,048, or when
  any ``low_i`` exceeds its ``high_i``. A refused apply sets
  ``APPLY_REFUSED``, leaves ``APPLY_PENDING`` clear and changes nothing else.
* An accepted apply clears ``APPLY_REFUSED`` and sets ``APPLY_PENDING``. While
  it is pending, writes to staging registers are ignored and set the sticky bit
  ``STAGING_LOCKED``, so the contents that were checked are the contents that
  are copied. A second write to ``APPLY`` while pending has no effect.
* The copy is made when the pipeline is empty and no page is running. The
  pipeline is empty once every accepted pixel has left the code lookup. A page
  runs from an accepted ``sof`` pixel until a pixel reset or until the pipeline
  has drained while ``ENABLE`` is clear. So after reset, and while the block
  is disabled, the copy is made on the ``pix_clk`` cycle after the apply.
* While a page runs, the copy waits for the next ``sof`` pixel. That pixel is
  taken at the normal rate and waits at the head of the input until every
  earlier pixel has left the loop and the code lookup. The working copy is then replaced, ``APPLY_PENDING`` clears, and the
  ``sof`` pixel is processed with the new configuration.

A host therefore changes tables between pages without a gap in the output, and
a new page never mixes two configurations. A page that starts with no apply
pending costs nothing.

Throughput
~~~~~~~~~~

With input valid and output ready, one pixel is accepted every three
``pix_clk`` cycles, on every line and across line ends. From an empty pipeline
the first three pixels can be taken on consecutive cycles. A page start with
an apply pending costs at most three cycles once. The ``sof`` is taken at the
normal rate, and the pixels after it wait.

Pipeline
--------

+---------------------+-----------------------+---------------------------------------------------------------+
| Unit                | Module                | Job                                                           |
+=====================+=======================+===============================================================+
| Input stage         | ``rht_input_stage``   | skid buffer, position count, flag check, base sum             |
+---------------------+-----------------------+---------------------------------------------------------------+
| Distance unit       | ``rht_distance_unit`` | ``d_k``, ``D_k``, weighted candidates of ``d_k``              |
+---------------------+-----------------------+---------------------------------------------------------------+
| Select              | ``rht_select``        | one-hot winner, drop code, error vector                       |
+---------------------+-----------------------+---------------------------------------------------------------+
| Weighting           | ``rht_weighting``     | down-error accumulation and tail registers                    |
+---------------------+-----------------------+---------------------------------------------------------------+
| Line-buffer control | ``rht_line_buffer``   | ping-pong banks, read prefetch, write queue, bank enables     |
+---------------------+-----------------------+---------------------------------------------------------------+
| Bank wrapper        | ``rht_sram_bank``     | one SRAM, tie-offs, pin-edge registers, bank clock gate       |
+---------------------+-----------------------+---------------------------------------------------------------+
| Register file       | ``rht_regs``          | staging and working copies, apply, status                     |
+---------------------+-----------------------+---------------------------------------------------------------+
| Register bridge     | ``rht_reg_bridge``    | ``reg_`` port on ``cfg_clk``, handshake to ``rht_regs``       |
+---------------------+-----------------------+---------------------------------------------------------------+
| Output stage        | ``rht_output_stage``  | two-entry skid for code and flags                             |
+---------------------+-----------------------+---------------------------------------------------------------+
| Wrappers            | ``rht_clock_gate``,   | sg13g2_slgcp_1, two-flop synchronizer, reset synchronizer     |
|                     | ``rht_sync``,         |                                                               |
|                     | ``rht_reset_sync``    |                                                               |
+---------------------+-----------------------+---------------------------------------------------------------+

The loop
~~~~~~~~

The right-neighbour feedback runs from the corrected input through the
distances, the nearest select and the 7/16 weighting back into the next
pixel's sum. It holds exactly three register stages and one pixel, which gives
one pixel every three cycles.

* L1: add the previous winner's weighted candidate to the base sum, round,
  clamp, subtract every entry's colorant values.
* L2: the six squares of every unit, reduced to ``D_k`` by an adder tree.
* L3: the all-pairs comparison of the ``N_COMB`` distances, the one-hot
  winner, and the one-hot AND-OR that picks the winner's weighted candidate
  for the next pixel.

A pixel enters L1 only when its base sum is ready and the output skid has
room, so the loop never stalls inside a pixel. Each distance unit forms
``t_7(d_k)``, or ``t_5(d_k)`` when its pixel ends a line, during L2, off the
critical path. The winner's candidate is picked at the end of L3, and L1 of
the next pixel clears it after ``sof``. The weighting stage takes
``e = d_winner``.

The plan's first split put the final add of ``D_k`` in L3 and the candidate
pick in L1. Two register boundaries were moved to balance the stages and save
area: the L2 registers hold the finished ``D_k`` instead of a carry-save pair,
and one 54-bit candidate register after the pick replaces the pick from the
per-unit candidates at the start of L1. Both moved registers reset to zero,
which gives the same outputs as the zero reset of the registers they replace.
The proof from reset against the first split is recorded in ``runs/``.

A budget at the slow corner is ``8.695 - 0.261`` (setup uncertainty) ``- 0.435``
(5% OCV on the logic) ``- 0.6`` (clock to Q and setup), about 7.4 ns of logic
and wire per stage, and 22 ns for the whole loop.

Line buffer
~~~~~~~~~~~

Each ping-pong buffer holds one line of 2,048 down errors in four banks, bank
``b = x[10:9]`` at address ``x[8:0]``. A word holds six signed 10-bit channels,
C in bits 9:0 up to LM in bits 59:50, and bits 63:60 are written as zero. Line
``n`` reads the buffer that line ``n - 1`` wrote and writes the other one.

The first positions of a line were completed last by the line before, so they
are taken from the weighting stage's tail registers and not from a bank. Reads
run ahead of the loop against the credits of a short queue, so a stall never
drops or repeats a read. Only the bank being read and the bank being written
are clocked. The others have their clocks gated and ``A_MEN`` low.

The SRAM's clock-to-output is 6.4 to 6.7 ns at the slow corner, so read data is
captured at the bank's pin edge with no logic in front, and crosses the long
axis in the next cycle. The SRAM inputs have large hold times (``A_DIN`` about
1.0 ns and ``A_ADDR`` 0.8 ns at the slow corner), so the address, data, mask
and enables of each bank are launched by falling-edge registers at its pin
edge. That gives half a period of hold margin at both corners and leaves about
4 ns of setup. ``A_DLY`` is tied high, the BIST pins are tied off, and in
``test_mode`` every bank is held disabled.

Clocks, resets and modes
------------------------

+-------------+----------+------------------------------------------+
| Clock       | Period   | Runs                                     |
+=============+==========+==========================================+
| ``pix_clk`` | 8.695 ns | everything except the register bridge    |
+-------------+----------+------------------------------------------+
| ``cfg_clk`` | 20 ns    | ``rht_reg_bridge``                       |
+-------------+----------+------------------------------------------+

The two clocks are unrelated. The register port crosses by a four-phase
request and acknowledge through ``rht_sync``. Address, write data and read
data are held stable while the request is up, so they cross as qualified data.

Both resets are active low, asserted asynchronously and released through
``rht_reset_sync`` in their own domain.

* A pixel reset returns the whole pixel domain, the register file included, to
  its reset state. ``pix_in_ready`` and ``drop_out_valid`` stay low until the
  reset has ended and ``ENABLE`` is set again, and ``reg_ack`` follows the
  interface's rule ("Regulus-HT interface", Register port).
* The pixel reset reaches the ``cfg_clk`` domain through a reset synchronizer
  whose output is synchronized once more by ``rht_sync``, so the bridge sees it
  as a synchronous abort. While it is seen, the bridge drops its request and
  keeps ``reg_ack`` low. An access that was not acknowledged is made again
  after the reset, on the reset register file, while the host holds
  ``reg_req``. An acknowledged one is not issued again ("Regulus-HT
  interface", Wait after an acknowledge). ``reg_ack`` rises only after the
  pixel side's acknowledge has been seen and the abort has stayed clear for
  two more ``cfg_clk`` cycles, so an access that a pixel reset cut short
  before the pixel side answered is never acknowledged. The abort itself
  takes two ``cfg_clk`` cycles to arrive, and the interface description
  states the window that this leaves.
* A cfg reset clears only the bridge's control state and ``reg_ack``. The
  bridge's holding registers have no reset, so a transfer already passed to the
  pixel side is either done whole or not at all, and halftoning goes on with
  the current configuration.

Clock gates (``rht_clock_gate``, test enable from ``scan_en``) sit on every
bank clock, on each distance unit's stage registers, and on the weighting and
transport registers. A stage loads once in three cycles, so its gate is open a
third of the time at full rate.

+------------+-------------------------------------+-----------------------------+
| Mode       | Clocks                              | Case analysis               |
+============+=====================================+=============================+
| ``func``   | ``pix_clk`` 8.695 ns, ``cfg_clk``   | ``test_mode`` 0,            |
|            | 20 ns                               | ``scan_en`` 0               |
+------------+-------------------------------------+-----------------------------+
| ``shift``  | both at 40 ns from the tester,      | ``test_mode`` 1,            |
|            | timed together                      | ``scan_en`` 1               |
+------------+-------------------------------------+-----------------------------+

Full scan uses four balanced chains, stitched by location after the first
global placement. The falling-edge bank registers head their chains. The few
``cfg_clk`` flops end one chain behind a lockup latch (sg13g2_dllrq_1). In
``test_mode`` each reset synchronizer is bypassed by its raw port.

Sizes and margins
-----------------

Port budgets count from the mean clock arrival at the registers, with an
sg13g2_buf_4 driver and a 15 fF load. An input of 3.5 ns leaves about 4.9 ns
from a north pin to its register, and an output of 3.9 ns leaves about 4.5 ns
from a register to a south pin. The register port has 10 ns each way on the
20 ns ``cfg_clk``.

The cell count is planned at about 32,000, and ``N_COMB`` (8 to 12) is set from
the first synthesis to come nearest. Standard-cell area with scan was estimated
at 0.54 mm2, and the SRAMs take 8 x 150,102 um2 = 1.20 mm2. Utilization is the
scan netlist's standard-cell area plus the SRAM area over the core area,
measured after global placement. At 53% the core is 3.28 mm2, about 3,620 x
906 um at 4:1. Four SRAMs side by side take 3,138 um of the width, which leaves
a center channel of about 480 um. Two SRAM rows of 191 um leave a logic band of
about 520 um.

The design is one level, so the IR-drop budget (3%) is all this level's, and
flat timing across a hierarchy does not apply.

Slack by path group
~~~~~~~~~~~~~~~~~~~

We time the routed A by path group with sign-off's parasitics (``make
path-groups``, one session per mode and corner). The figures below are those
of layout ``rebuild-2`` (commit 72ccaa4), whose overall setup and hold agree
with sign-off's within 1.4 ps. Release 1.7's layout of A is ``rebuild-3``
(Runs, release-9). Setup is at the slow corner and hold at the
fast one, each the worse of ``func`` and ``shift``.

+---------------------------------+-----------+-----------+-----------------------------------------------------+
| Group                           | Setup,    | Hold,     | Worst path (the check with less slack)              |
|                                 | slow (ns) | fast (ns) |                                                     |
+=================================+===========+===========+=====================================================+
| Loop stage L1                   | +1.367    | +0.136    | hold: ``u_regs.entry_color[424]`` to ``g_unit[8]``  |
|                                 |           |           | ``difference[45]``                                  |
+---------------------------------+-----------+-----------+-----------------------------------------------------+
| Loop stage L2                   | +1.255    | +0.148    | hold: ``g_unit[7]`` ``difference[44]`` to           |
|                                 |           |           | ``candidate[44]``                                   |
+---------------------------------+-----------+-----------+-----------------------------------------------------+
| Loop stage L3                   | +1.056    | +0.237    | hold: ``g_unit[4]`` ``candidate[5]`` to             |
|                                 |           |           | ``u_select.winner_candidate[5]``                    |
+---------------------------------+-----------+-----------+-----------------------------------------------------+
| SRAM read capture               | +1.163    | +2.079    | setup: SRAM of bank p1_b1 to its ``read_data[31]``  |
+---------------------------------+-----------+-----------+-----------------------------------------------------+
| SRAM address and data into the  | +0.489    | +4.492    | setup: ``u_line_buffer.write_address[2]`` to bank   |
| falling-edge registers (half    |           |           | p1_b0 ``address_pin[2]``                            |
| cycle)                          |           |           |                                                     |
+---------------------------------+-----------+-----------+-----------------------------------------------------+
| Falling-edge registers to the   | +1.467    | +4.070    | setup: bank p0_b0 ``address_pin[3]`` to             |
| SRAM (half cycle)               |           |           | ``A_ADDR[3]``                                       |
+---------------------------------+-----------+-----------+-----------------------------------------------------+
| Pixel ports                     | +1.552    | +0.111    | hold: ``u_input_stage.pix_in_ready`` to its port    |
+---------------------------------+-----------+-----------+-----------------------------------------------------+
| Drop ports                      | +2.313    | +0.149    | hold: ``drop_out_ready`` to                         |
|                                 |           |           | ``u_output_stage.count[0]``                         |
+---------------------------------+-----------+-----------+-----------------------------------------------------+
| Register port                   | +7.616    | +0.090    | hold: ``reg_req`` to ``u_reg_bridge.state[2]``      |
+---------------------------------+-----------+-----------+-----------------------------------------------------+
| Crossings (setup against the    | +7.347    | +0.127    | hold: ``u_cfg_reset_sync.stage2`` to                |
|                                 |           |           | ``scan_out[0]``, in shift                           |
| 8.695 ns bound)                 |           |           |                                                     |
+---------------------------------+-----------+-----------+-----------------------------------------------------+
| Recovery and removal            | +0.756    | +0.316    | removal: ``u_cfg_reset_sync.stage2`` to             |
|                                 |           |           | ``u_reg_bridge.u_abort_sync.stage1``                |
+---------------------------------+-----------+-----------+-----------------------------------------------------+
| Scan data pins                  | +1.001    | +0.063    | hold: ``g_unit[2]`` ``candidate[2]`` to             |
|                                 |           |           | ``u_input_stage.base_sof``, a scan step             |
+---------------------------------+-----------+-----------+-----------------------------------------------------+

A's worst hold path, on ``rebuild-2`` and on ``rebuild-3``, is a bare scan
step, from one register to the scan data pin of the next in its chain.
``scan_en`` is held low in ``func``, but the library's checks at the scan data pin carry no
condition, so the timer checks that step in ``func`` as well, where it carries
nothing. In ``shift`` the same step is real and has the same slack. On the
layout of ``signoff-3`` it was ``g_unit[5]`` ``candidate[44]`` to ``g_unit[3]``
``candidate[44]`` at +0.059 ns (Runs, path-groups).

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The tree's target is 0.3 ns of skew over the pixel-clock registers. ``make
clock-report`` measures it with sign-off's parasitics. On ``rebuild-2``
(commit 72ccaa4), in ns:

+--------------------------------------------+----------------------+----------------------+
| Group                                      | Slow: min / mean /   | Fast: min / mean /   |
|                                            | max, skew            | max, skew            |
+============================================+======================+======================+
| pix_clk registers (5,037)                  | 2.594 / 2.717 /      | 1.018 / 1.117 /      |
|                                            | 2.872, 0.277         | 1.174, 0.156         |
+--------------------------------------------+----------------------+----------------------+
| pix_clk SRAM clock pins (8)                | 2.448 / 2.585 /      | 0.999 / 1.065 /      |
|                                            | 2.688, 0.240         | 1.091, 0.092         |
+--------------------------------------------+----------------------+----------------------+
| cfg_clk registers (89)                     | 2.592 / 2.595 /      | 1.095 / 1.097 /      |
|                                            | 2.601, 0.009         | 1.101, 0.005         |
+--------------------------------------------+----------------------+----------------------+
| Loop register-to-register paths (28,660),  | 0.206                | 0.103                |
| largest capture-launch difference          |                      |                      |
+--------------------------------------------+----------------------+----------------------+

The first routed layouts had 0.612 ns, because the tree builder taps every
clock gate at about the same depth whatever lies behind it, and the stage
timed its cfg_clk delay line on the platform's wire values. The clock-tree
stage now balances each gated branch and the early leaves against the free
registers (Runs, clock-skew).

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The outline was computed from the netlist of commit 3fe500e, with
``N_COMB`` = 10, and is fixed in the floorplan settings (``DIE_AREA`` and
``CORE_AREA``). The mends of DR30 and DR41 changed the RTL after that, on the
same outline. The table gives the figures of that netlist and of the
outline computed from them.

+----------------------------------------------+------------------------------------------+
| Figure                                       | Value                                    |
+==============================================+==========================================+
| Logic cells at synthesis (sign-off's count)  | 32,392                                   |
+----------------------------------------------+------------------------------------------+
| Standard-cell area of the scan netlist       | 609,903 um2                              |
+----------------------------------------------+------------------------------------------+
| SRAM area                                    | 1,200,819 um2                            |
+----------------------------------------------+------------------------------------------+
| Core at 53%, rounded up to whole rows and    | 3,744.48 x 918.54 um, 3,439,455 um2,     |
| sites at 4:1                                 | from (10.08, 11.34) to (3,754.56,        |
|                                              | 929.88) um                               |
+----------------------------------------------+------------------------------------------+
| Die                                          | 3,764.88 x 941.22 um, **3,543,580 um2**  |
+----------------------------------------------+------------------------------------------+
| Utilization after global placement (the      | 53.6%                                    |
| plan's basis, port buffers and ties in)      |                                          |
+----------------------------------------------+------------------------------------------+
| Center channel between the SRAM columns      | 596.56 um                                |
+----------------------------------------------+------------------------------------------+
| Logic band between the SRAM strips           | 535.86 um                                |
+----------------------------------------------+------------------------------------------+

The channel and band came out wider than the first estimate (480 and 520 um)
because the scan netlist was larger than the 0.54 mm2 that was planned. An
RTL change that needs a new outline clears ``DIE_AREA`` and ``CORE_AREA``,
and the floorplan stage then sizes it again from the utilization and the
aspect ratio.

Speed grade at 130 MHz
----------------------

The second speed grade, ``regulus_ht_130``, runs ``pix_clk`` at 7.692 ns
(130 MHz). At one pixel every three cycles that is 43.3 Mpixel/s, against
38.3 Mpixel/s for A. The grade goes into the same four slots and keeps A's
outline, macro positions, pins and grid, and the chip feeds it through the
same TopMetal2 straps ("Regulus-HT integration notes", Supplies and the
TopMetal2 feed). It is a new implementation of the same RTL, from synthesis
through routing at the new period, and not an ECO. A and B stay as released.

The reliability limits of the B stepping apply to the grade from its first
run. The other limits are A's.

+--------------------------------+------------------------------+------------------------------+
| Limit                          | A                            | 130 MHz grade                |
+================================+==============================+==============================+
| ``pix_clk`` period             | 8.695 ns                     | 7.692 ns                     |
+--------------------------------+------------------------------+------------------------------+
| ``pix_clk`` setup uncertainty  | 0.261 ns                     | 0.231 ns                     |
| (3% of the period)             |                              |                              |
+--------------------------------+------------------------------+------------------------------+
| ``cfg_clk``                    | 20 ns, setup uncertainty     | unchanged                    |
|                                | 0.6 ns                       |                              |
+--------------------------------+------------------------------+------------------------------+
| ``shift``                      | both clocks at 40 ns         | unchanged                    |
+--------------------------------+------------------------------+------------------------------+
| Hold uncertainty               | 40 ps                        | 60 ps in ``func`` and        |
|                                |                              | ``shift``                    |
+--------------------------------+------------------------------+------------------------------+
| Core-net max transition        | 1.5 ns                       | 1.0 ns                       |
+--------------------------------+------------------------------+------------------------------+
| Port delays                    | pixel input 3.5 ns, drop     | unchanged                    |
|                                | output 3.9 ns, register port |                              |
|                                | 10 ns on ``cfg_clk``,        |                              |
|                                | sg13g2_buf_4 driver, 15 fF   |                              |
+--------------------------------+------------------------------+------------------------------+
| Static IR drop                 | 3% per rail                  | unchanged                    |
+--------------------------------+------------------------------+------------------------------+
| Hold buffers                   | under 8% of standard-cell    | unchanged                    |
|                                | area                         |                              |
+--------------------------------+------------------------------+------------------------------+

The grade has its own sign-off configuration and limits
(``signoff/regulus_ht_130.toml`` and ``signoff/regulus_ht_130.limits.toml``),
its own design file (``design_130.json``), which gives the bench and the
power check the 7.692 ns clock, and its own constraints
(``constraints/regulus_ht_130_func.sdc`` and ``regulus_ht_130_shift.sdc``).
Its layout settings (``flow/config_130.mk``) take A's and change only what
the list below names. ``make NAME-130`` runs a make target with them, into
``build/flow_130``, once A's floorplan, whose pins the grade copies, is
built.

Full and half cycles
~~~~~~~~~~~~~~~~~~~~

The constraints put the setup uncertainty on every setup check of
``pix_clk``, whichever edges the check joins. A half-cycle path, from a
rising to a falling edge or back, therefore keeps half the period less the
whole uncertainty.

+--------------+-------------------------------+-------------------------------+------------+
| Path         | A (ns)                        | 130 MHz grade (ns)            | Lost (ns)  |
+==============+===============================+===============================+============+
| Full cycle   | 8.695 - 0.261 = 8.434         | 7.692 - 0.231 = 7.461         | 0.973      |
+--------------+-------------------------------+-------------------------------+------------+
| Half cycle   | 4.348 - 0.261 = 4.087         | 3.846 - 0.231 = 3.615         | 0.472      |
+--------------+-------------------------------+-------------------------------+------------+

A full-cycle path thus loses 0.973 ns against A and a half-cycle path
0.472 ns. These two figures make the projection below.

Loop stage budget
~~~~~~~~~~~~~~~~~

The loop keeps its three single-cycle stages and has no exception. In the
form used for A, a stage at the slow corner has ``7.692 - 0.231`` (setup
uncertainty, 3% of the period) ``- 0.385`` (5% OCV on the logic, the
constraints' late derate, taken on the whole period as for A) ``- 0.6``
(clock to Q and setup of the stage registers at the slow corner, the same
cells as A) = 6.476 ns. That is about 6.5 ns of logic and wire per stage and
19.4 ns for the whole loop, against 7.4 and 22 ns for A. The loop's logic
was first estimated at 18 ns, which now leaves about 1.4 ns for the wire
between the ten units.

Ports
~~~~~

The neighbours' delays stay the same in nanoseconds and still count from the
mean clock arrival at the registers. The pixel interfaces therefore lose the
whole change of period inside the block.

+-----------------------------------+-----------+--------------------+--------------------+--------------------+
| Interface                         | Outside   | Inside, before     | Inside, after      | A, after           |
|                                   | (ns)      | uncertainty (ns)   | uncertainty (ns)   | uncertainty (ns)   |
+===================================+===========+====================+====================+====================+
| Pixel input, and ``pix_in_ready`` | 3.5       | 7.692 - 3.5 =      | 3.961              | 4.934              |
|                                   |           | 4.192              |                    |                    |
+-----------------------------------+-----------+--------------------+--------------------+--------------------+
| Drop output, and                  | 3.9       | 7.692 - 3.9 =      | 3.561              | 4.534              |
| ``drop_out_ready``                |           | 3.792              |                    |                    |
+-----------------------------------+-----------+--------------------+--------------------+--------------------+
| Register port, on ``cfg_clk``     | 10        | 20 - 10 = 10.0     | 9.4                | 9.4                |
+-----------------------------------+-----------+--------------------+--------------------+--------------------+

So a pixel input keeps about 4.0 ns from its north pin to its register, and a
drop output about 3.6 ns from its register to its south pin. The scan inputs
are idle in ``func`` and keep 20% of the period there, now 1.54 ns.

Recovery by endpoint edge
~~~~~~~~~~~~~~~~~~~~~~~~~

The synchronized pixel reset leaves ``u_pix_reset_sync.stage2`` on the rising
edge of ``pix_clk``. Eight of the registers that it clears are the falling-edge
bank enables ``u_line_buffer.u_bank_pX_bY.enable_pin`` (X the buffer, Y the
bank). Their recovery is checked at the next falling edge and has half a
period. Every other ``RESET_B`` has a full period of its own clock. The
budgets, at every corner, are:

* the eight falling-edge bank enables, 3.615 ns less their recovery time,
* every other ``RESET_B`` on ``pix_clk``, 7.461 ns less its recovery time,
* the bridge's registers on ``cfg_clk``, 19.4 ns less their recovery time.

Removal into the falling-edge enables is checked against the falling edge
before the release and has half a period of margin. Recovery and removal are
reported by endpoint edge in the path groups. The reset is distributed from
the first placed run's figures (``g130-place-2``). There the falling-edge enables
had +0.617 ns of recovery, worst from ``u_pix_reset_sync.stage2`` to
``u_line_buffer.u_bank_p1_b1.enable_pin``, and the rising-edge registers
+1.713 ns. Removal at the fast corner had +4.229 ns into the enables and
+0.309 ns into the rest.

Crossings and port bounds
~~~~~~~~~~~~~~~~~~~~~~~~~

The bounds that are one pixel period follow the period to 7.692 ns in
``func``:

* every ``scan_out`` pin, bounded without a clock,
* the assertion paths from ``pix_rst_n`` and ``cfg_rst_n``,
* both directions between ``pix_clk`` and ``cfg_clk``.

The request and acknowledge still pass two cycles of the receiving clock (at
least 15.4 ns) before the held address and data are used. Data that meets
the tighter bound is still stable a cycle before it is read. ``shift`` keeps
its port delays of 8 ns and its bound of half the 40 ns period on the reset
ports.

SRAM read capture and the SRAM clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read data is still captured at each bank's pin edge with no logic in front.
The SRAM's clock to output is 6.4 to 6.7 ns at the slow corner, and the 5%
late derate makes the worst of it 7.035 ns. Of the 7.461 ns of a full cycle
that leaves 0.426 ns for the capture register's setup and the short wire,
and the scan flop's setup alone took 0.374 ns at ``g130-place-2``. The worst capture
there, bank p0_b1 into its ``read_data[43]``, had +0.189 ns with ideal
clocks.

The clock tree gives the margin. The SRAM clock pins get an insertion target
ahead of their own capture registers. Every picosecond by which they come
earlier adds to read capture and to the hold margin at the SRAM inputs, and
takes the same from the falling-edge registers to the SRAM, the half-cycle
paths into ``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN`` and ``A_REN``. Those
had 1.467 ns on A and project to about 1.0 ns. The tree aims each SRAM clock
pin 0.2 ns ahead of the mean arrival of its own capture registers at the
slow corner (``SRAM_CLOCK_LEAD``), and taps a macro's clock gate on an
earlier net where it comes later. Most SRAM clock pins already arrive that
early, so the target moves only the late ones and keeps the half-cycle paths
near their projection.

Projection from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's path groups (A, ``rebuild-2``, routed, with sign-off's
parasitics) show where the time goes. Each projection takes 0.973 ns from a
full-cycle group and 0.472 ns from a half-cycle one. The last column is the
grade's first placed run (``g130-place-2``), on wires estimated from placement with
ideal clocks, before the tree and the routed wire.

+---------------------------------------------+-------------+-------------+--------------+
| Group (setup at the slow corner)            | A at        | Projected   | g130-place-2 |
|                                             | 8.695 ns    | at 7.692 ns |              |
+=============================================+=============+=============+==============+
| Loop stage L1                               | +1.367      | +0.394      | +0.887       |
+---------------------------------------------+-------------+-------------+--------------+
| Loop stage L2                               | +1.255      | +0.282      | +0.301       |
+---------------------------------------------+-------------+-------------+--------------+
| Loop stage L3                               | +1.056      | +0.083      | +0.587       |
+---------------------------------------------+-------------+-------------+--------------+
| SRAM read capture                           | +1.163      | +0.190      | +0.189       |
+---------------------------------------------+-------------+-------------+--------------+
| SRAM address and data into the falling-edge | +0.489      | +0.017      | +0.791       |
| registers (half cycle)                      |             |             |              |
+---------------------------------------------+-------------+-------------+--------------+
| Falling-edge registers to the SRAM (half    | +1.467      | +0.995      | +2.040       |
| cycle)                                      |             |             |              |
+---------------------------------------------+-------------+-------------+--------------+
| Pixel ports                                 | +1.552      | +0.579      | +1.195       |
+---------------------------------------------+-------------+-------------+--------------+
| Drop ports                                  | +2.313      | +1.340      | +1.640       |
+---------------------------------------------+-------------+-------------+--------------+
| Recovery into the falling-edge bank         | +0.756      | +0.284      | +0.617       |
| enables (half cycle)                        |             |             |              |
+---------------------------------------------+-------------+-------------+--------------+
| Recovery into every other ``RESET_B``       | not         |             | +1.713       |
| (full cycle)                                | reported    |             |              |
+---------------------------------------------+-------------+-------------+--------------+

The projection leaves out what synthesis and placement gain at the tighter
period and what the 1.0 ns transition limit costs. On ``g130-place-2`` the register
port had +6.981 ns, the crossings +6.313 ns, the scan data pins +0.742 ns, and
the worst hold path +0.097 ns at the fast corner.

The projection gave the half-cycle bank inputs and L3 almost no margin, and
the flow was to find about 0.3 ns on each. For L3 that is placement, with the
distance units pulled tighter around the select, and sizing. Every bank input
crosses the long axis in the half cycle (the write and read address through
their mux, ``bank_write``, ``bank_request`` and the 60 bits of write data). If
a placed run shows that the layout can't close them, they move together. The
mux and its registers move forward into one rising-edge register set per
column at the strip edge, with the same reset values, as the read-data
transport stage already is, so the long wire gets a full cycle and only a
local hop stays in the half cycle. Such a change reaches only this grade, is
proved equal to A's RTL from reset, and the released testbench must pass on it
unchanged. On ``g130-place-2`` the group had +0.791 ns and L3 +0.587 ns, so no RTL
change has been made.

What the flow does differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The flow's estimates and extraction take the technology LEF's via
  resistance. The platform's values give every via a tenth of it, which made
  A's flow kinder than sign-off.
* Hold is repaired in the flow at the grade's 60 ps of uncertainty with a
  margin of 0.04 ns, which keeps A's 0.1 ns in all.
* Design repair keeps a slew margin of 10% below the 1.0 ns limit, and the
  constraints set a max transition of 1.0 ns.
* The pins are copied from A's floorplan DEF, each with its layer and box,
  instead of being placed.
* The eight falling-edge bank enables leave synthesis's buffer tree of the
  synchronized pixel reset before placement repair. A kept buffer beside the
  tree's root drives one kept tap in each column, beside the two enables
  there, and repair buffers the long nets between. The first placed run had
  put them at the end of a chain of fourteen repair buffers (DR15).
* The clock tree is built with the loop cluster's fence lifted and the fence
  made again after it, so that the tree's buffers stand beside their
  registers. With the fence in place the tree builder kept every buffer of
  the distance units and the select outside it, up to 380 um from its
  registers, and the balancing around those late branches left 166 free
  ``u_regs`` flops a level deeper than the other free registers.
* The clock tree gives the SRAM clock pins their insertion target ahead of
  their capture registers, and balances the latest gated branches first, so
  that they take the earliest nets of the tree while those have room. The
  SRAM step runs before the leaves are balanced and again after them, and
  aims 0.05 ns past the 0.2 ns lead (``SRAM_CLOCK_MARGIN``), because routing
  took up to 0.03 ns of lead off the estimates. A pin that no tap brings to
  its aim gets a delay buffer in front of its capture gate, which is kept
  only if the register spread stays 0.05 ns inside the tree's 0.3 ns target.
* The nets behind ``scan_en`` and ``test_mode``, which both modes hold
  constant, get trees of their own after the clock tree: groups of at most 8
  loads within 400 um, each driven by an sg13g2_buf_4 at its loads'
  centroid, levels of such groups, and a trunk of sg13g2_buf_8 along the
  band. The global-route stage lifts the case analysis and sizes the trees'
  buffers up until every edge is within 64% of the 1.0 ns limit. On
  ``g130-route-3`` and ``g130-route-4`` sign-off read the test-port edges
  above 0.5 ns up to 1.48 times the global-route estimate, so an estimate of
  0.95 / 1.48 = 0.64 ns keeps every edge at or below 0.95 ns, which is 5%
  inside the limit. The earlier repair on placement estimates with a margin
  of 25% had let a chain of weak inverters reach 0.995 ns.

Dynamic power rises with the clock, about 13% at the workload, and IR drop
is run again with the same chip feed. The block keeps the whole 3% per rail
(DR17). Hold buffers stay under 8% of standard-cell area. Because the outline
is the slot's, utilization is measured and reported beside A's. ``g130-place-2``
read 54.0% after global placement (A 53.6%), and a figure above about 58%
would be traced to its cause before routing.

The grade is signed off as its own level under its locked limits, in both
modes, by the whole sign-off command and the project's own checks (scan shift
through the four chains, unknown outputs after reset, hold-buffer share,
utilization, and the comparison of outline, macros, pins and grid with A). It
was first released in 1.2, not signed off, and is signed off in release 1.3.

Results
~~~~~~~

The first routed run met every group, so no RTL change was needed for the
grade. Release 1.2's layout ``g130-route-4`` met timing but missed the tree's
0.3 ns skew target (0.340 ns at slow) and kept the ``test_mode`` tree at
0.995 ns. Release 1.3's layout ``g130-route-8`` has +0.460 ns of setup at
slow (L3), +0.054 ns of hold at fast, falling-edge recovery +0.967 ns and
every other recovery +1.192 ns, pixel-clock register skew 0.206 ns at slow
and 0.124 ns at fast, every SRAM clock pin 0.277 ns or more ahead of its
capture registers, a worst edge of 0.836 ns on a functional net and
0.325 ns on the test-port trees, 0.13% hold buffers, 54.0% utilization after
global placement and 55.1% at the end (A 53.6% and 54.7%), 33.20 mW at the
workload and 0.06% IR drop on VDD. Its whole sign-off run ``g130-whole-2``
ended in ``SIGNOFF PASS``. Functional nets keep the 10% margin of design
repair, and their worst edge read 0.76 to 0.89 ns at sign-off on
``g130-route-3``, ``g130-route-4``, ``g130-tp-1`` to ``g130-tp-4``,
``g130-tp-7`` and ``g130-route-8``. Release 1.7's layout of the grade is
``g130-route-9`` (Runs, release-9). Runs (grade-130) has the grade's earlier
runs, and the README the status.

Revision C
----------

Release 1.3 lists one design fault, DR18. In A, B and the 130 MHz grade a
host that holds ``reg_req`` through a cfg reset gets its access made twice.
The bridge had passed the transfer to the pixel side, which makes it, and the
bridge then leaves its reset in ``IDLE`` with the request still up and issues
it again. An ``APPLY`` made twice can start a second apply. The C stepping,
``regulus_ht_c``, removes the fault in silicon. Its behaviour at the register
port is given in the interface ("Regulus-HT interface", Register port across
a cfg reset). Its ports, registers, clocks, budgets and slot are B's.

C is a functional ECO on B's routed database. The RTL change is a patch,
``eco/c/rtl.patch``, to the bridge, the register file and the top level.
``make c-rtl`` applies it to a copy of ``rtl/`` in ``build/rtl_c/``, which
``design_c.json`` lists with the same bench as ``design.json``, and
``make synth-c`` synthesizes that copy. The released RTL, A's flow, B's ECO
and the grade stay as they are, and A, B and the grade rebuild byte for byte.
C has its own constraints (``constraints/regulus_ht_c_func.sdc`` and
``regulus_ht_c_shift.sdc``, which take B's), its own sign-off configuration
``signoff/regulus_ht_c.toml`` and its own limits.

Access tag
~~~~~~~~~~

Each access carries a one-bit tag, ``xfer_tag``, across the crossing. It is a
holding register of the bridge, like the address and data, and it is held
while the request is up. The register file captures it
with the command (``command_tag``) and keeps the tag of the last access that
it made, read or write, in ``kept_tag``, with the valid bit ``kept_valid``.
An access whose tag equals a valid kept tag is a repeat. A repeated write is
acknowledged without being made, and a repeated read is made again, since no
read has a side effect.

The bridge tells a new access from a held one by ``request_fresh``, which is
set at every ``cfg_clk`` edge with ``reg_req`` low and cleared by an issue.

* A new access carries the complement of the register file's kept tag.
  ``kept_tag`` returns to the bridge as ``xfer_kept`` through the two-flop
  synchronizer ``u_kept_sync``, and the tag follows its complement at every
  edge with ``request_fresh`` set and no request up. The issue that clears
  ``request_fresh`` therefore finds the tag already loaded.
* A held request, issued again after a cfg reset, keeps its tag. If the pixel
  side made it before the reset, the tag equals the kept tag and a write is
  not made again. If not, the tag differs and the access is made.

A normal access costs no extra cycle, because ``reg_req`` is low on the edge
at which ``DONE`` returns to ``IDLE``, and that edge sets ``request_fresh``.

The plan first had the bridge toggle its own tag for every new access. An
access that the bridge issued and a cfg reset withdrew before the pixel side
made it, and that the host then abandoned, left the bridge's tag toggled and
the kept tag as it was. The next new access toggled the tag back to the kept
one, and a write was acknowledged and not made (DR25). The complement of the
kept tag differs from the last access made, whatever was withdrawn before.

The tag does not load on issue, because a cfg reset that falls on a clock
edge can cut ``issue`` there, since ``issue`` comes from registers that the
cfg reset clears at once. ``request_fresh`` could then take the issue and
the tag miss it, and the held request would go out again with the old tag,
equal to the kept one, so that a held write was acknowledged and not made
(DR26). With the tag loaded while no request is up, only ``request_fresh``
depends on ``issue``, and either outcome of the race is consistent.

The kept tag follows reads as well as writes (DR24). With a toggled tag, a
write, a read and a write carry tags 1, 0 and 1, and a register file that
kept only write tags took the second write for a repeat. With the complement
of the kept tag such a register file behaves the same at the ports, so the
access checker holds the kept tag itself to the last access made.

``kept_tag`` changes only on the edge that raises the register file's
acknowledge. In normal traffic the bridge issues a new access only after it
has seen that acknowledge through its own synchronizer and passed
``CONFIRM_FIRST``, ``CONFIRM_SECOND``, ``DONE`` and four quiet cycles, so the
synchronized tag has long settled. A transfer withdrawn by a cfg reset is the
close case, because the pixel side can still make it up to three ``pix_clk``
cycles (26 ns) after the reset pulls the request down. The bridge leaves its
reset on the second ``cfg_clk`` edge after ``cfg_rst_n`` rises, its abort
clears two edges later, and it then counts four quiet cycles. Its first issue
comes on the ninth edge after the rise and uses the kept tag that
``u_kept_sync`` sampled on the seventh, more than 125 ns after the reset fell
even for a 5 ns reset.

Resets of the new registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``request_fresh``, ``xfer_tag`` and ``u_kept_sync`` are not cleared by a cfg
reset, which is what lets them see through it. They are cleared by a pixel
reset instead, through the output of the abort reset synchronizer
``u_abort_reset_sync`` (``pixel_reset_released``), as an asynchronous reset:
``request_fresh`` to 1, the tag and both synchronizer stages to 0. That
synchronizer is asserted by ``pix_rst_n`` alone and released on
``cfg_clk``, so a pixel reset wins over an issue in the same cycle and its
release is synchronous to the bridge (DR21). The bridge's ``abort`` can't
serve here, because ``u_abort_sync`` is cleared by the cfg reset, so
``abort`` is high during every cfg reset and for two edges after it. In
``test_mode`` the synchronizer is bypassed by ``pix_rst_n``, as every reset
synchronizer is.

``kept_tag`` and ``kept_valid`` are cleared by the pixel domain's own reset.
After a pixel reset no tag is valid, every access is new, and the released
replay rule stands. The power-up reset applies both resets, so every new
register is known after it, with the clocks running or stopped.
``command_tag`` has no reset, like the rest of the command it is loaded with.

New registers
~~~~~~~~~~~~~

The patch adds seven registers, four in the bridge on ``cfg_clk`` and three in
the register file on ``pix_clk``.

+---------------------------------+---------------------+-------------+--------------------------------+
| Register                        | Module              | Clock       | Reset                          |
+=================================+=====================+=============+================================+
| ``request_fresh``               | ``rht_reg_bridge``  | ``cfg_clk`` | ``pixel_reset_released``, to 1 |
+---------------------------------+---------------------+-------------+--------------------------------+
| ``xfer_tag``                    | ``rht_reg_bridge``  | ``cfg_clk`` | ``pixel_reset_released``, to 0 |
+---------------------------------+---------------------+-------------+--------------------------------+
| ``u_kept_sync.stage1``,         | ``rht_reg_bridge``  | ``cfg_clk`` | ``pixel_reset_released``, to 0 |
| ``u_kept_sync.stage2``          | (``rht_sync``)      |             |                                |
+---------------------------------+---------------------+-------------+--------------------------------+
| ``command_tag``                 | ``rht_regs``        | ``pix_clk`` | none                           |
+---------------------------------+---------------------+-------------+--------------------------------+
| ``kept_tag``                    | ``rht_regs``        | ``pix_clk`` | pixel reset, to 0              |
+---------------------------------+---------------------+-------------+--------------------------------+
| ``kept_valid``                  | ``rht_regs``        | ``pix_clk`` | pixel reset, to 0              |
+---------------------------------+---------------------+-------------+--------------------------------+

Synthesis builds ``request_fresh`` as a flop with a reset that holds its
inverse. In the layout every new register is a scan flop with an asynchronous
reset, and that of ``command_tag`` is tied off.

The ECO places them by query. The bridge's registers sit beside its state
registers at the west end, are clocked from the nearest ``cfg_clk`` leaf
buffer, and are stitched behind the lockup latch among the ``cfg_clk`` flops
that end chain 0. The register file's sit beside its access logic, are
clocked from the nearest ``pix_clk`` leaf, and are stitched among the
``pix_clk`` flops of the same chain, ahead of the latch. Chain 0 so keeps its
one change of clock at the latch, and the other chains stay on ``pix_clk``
alone (DR23).

What is frozen, and the budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO starts from B's final database and keeps, from B:

* the macros and their placement,
* the pins, their order, the outline and the ports,
* the power grid (Metal1 rails, Metal5 and TopMetal1 straps),
* the clock tree, whose only exceptions are the new registers as added sinks
  on existing leaves.

The netlist change is made by a script at the nets that the patch changes,
with every object found by query, and copies a re-synthesized cone only where
a hand change is not clear. Setup, hold and slew repair, incremental global
and detailed routing, antenna repair, fill and GDS follow on sign-off's
parasitics, as in B.

+--------------------------------------+--------------------------------------------+
| Item                                 | Limit                                      |
+======================================+============================================+
| Cells added or resized               | at most 200 (C's own goal)                 |
+--------------------------------------+--------------------------------------------+
| Cells moved                          | at most 50 (C's own goal)                  |
+--------------------------------------+--------------------------------------------+
| Setup WNS, slow corner               | at or above zero                           |
+--------------------------------------+--------------------------------------------+
| Hold buffers                         | under 8% of standard-cell area             |
+--------------------------------------+--------------------------------------------+
| Hold uncertainty                     | 60 ps in ``func`` and ``shift`` (B's)      |
+--------------------------------------+--------------------------------------------+
| Core-net maximum transition          | 1.0 ns (B's)                               |
+--------------------------------------+--------------------------------------------+

The reviewer counted about 55 cells in the changed cones of the plan's first
version, and the tag, which also reaches the register file, counts against
the goal again there. DR25's synchronizer adds two flops and a little logic.
The goal of 200 leaves the rest for repair around the new paths. The ECO's
run record gives the measured figures against each limit.

The proof of the patched RTL against the released RTL holds the register
file's repeat signal low. It shows that the patch changes nothing but the
suppression of a repeated write, and it can't tell a wrong tag or
``request_fresh`` logic from a right one (DR22). That logic is judged by the
held-request test, the access checker's assertions and broken copies of the
patch, as the verification notes describe.

The 130 MHz grade keeps DR18 as a listed miss. It is built from the RTL of
``rtl/``, which C's patch does not change.

Derivative D
------------

The derivative ``regulus_ht_d`` is a cost-down version of the block for the
printer controller's next chip. It halftones as revision C does, with C's
register port and the same ports, clocks, modes, resets and pin sides
("Regulus-HT interface"). Its line buffers use four
RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs in place of eight 512x64. Fewer and
taller macros leave most of both long edges to logic, and the die comes out
10.9% smaller than A's. D is a new implementation from synthesis, with its
own floorplan, macros, pins, grid, placement, clock tree and routing, and
not an ECO. The released RTL, A's flow, the ECOs of B and C and the grade
stay as they are, and they rebuild byte for byte with the general floorplan
scripts (Runs, floorplan-general).

D's RTL is C's with one more patch, ``d/rtl.patch``, to the line buffer, the
bank wrapper and their instances. ``make d-rtl`` applies C's patch and then
D's to a copy of ``rtl/`` in ``build/rtl_d/``, which ``design_d.json``
lists, and ``make synth-d`` synthesizes that copy with the 1024x64 macro.
``N_COMB`` stays 10, since D's function is C's. D has its own constraints
(``constraints/regulus_ht_d_func.sdc`` and ``regulus_ht_d_shift.sdc``), its
own SRAM model list for the simulators (``d/kit_models.f``), its own sign-off
configuration ``signoff/regulus_ht_d.toml`` and its own limits. Its layout
settings (``flow/config_d.mk``) take A's and change only what they name.
``make NAME-d`` runs a make target with them, into ``build/flow_d``.

D is built to the reliability review's limits from its first run, as the
grade is: hold uncertainty 60 ps in ``func`` and ``shift`` and a core-net
transition of 1.0 ns. Everything else is A's. That covers ``pix_clk`` at
8.695 ns with 3% setup uncertainty, ``cfg_clk`` at 20 ns, ``shift`` at
40 ns, the port budgets, IR drop of 3% per rail for the one level, signals
on Metal1 to Metal5, the grid on Metal5 and TopMetal1, the throughput goal,
the ceiling of 64,000 cells and hold buffers under 8%.

Memories and bank mapping
~~~~~~~~~~~~~~~~~~~~~~~~~

Each ping-pong buffer holds one line of 2,048 down errors in two banks.
Position ``x`` lies in bank ``b = x[10]`` at address ``x[9:0]``, and the
word is A's. The bank wrappers are ``u_bank_p0_b0``, ``u_bank_p0_b1``,
``u_bank_p1_b0`` and ``u_bank_p1_b1`` in ``rht_line_buffer``, named by
buffer and bank.

+--------------------+------+-------------------+
| Positions ``x``    | Bank | Address           |
+====================+======+===================+
| 0 to 1,023         | b0   | ``x``             |
+--------------------+------+-------------------+
| 1,024 to 2,047     | b1   | ``x - 1,024``     |
+--------------------+------+-------------------+

Line ``n`` reads the buffer that line ``n - 1`` wrote and writes the other
one, as in A. Lines of 1,024 pixels or fewer use bank 0 alone. One bank is
read and one is written at a time, and the other two have their clocks
gated and ``A_MEN`` low. The read prefetch, the write queue, the tail
forwarding and the page start are A's, with the bank taken from ``x[10]``.

The 1024x64's input pins have the setup and hold times of the 512x64, so
the falling-edge input registers at each bank's pin edge stay as they are.
The read access does not. Clock to ``A_DOUT`` is about 7.33 ns at the slow
corner at a clock edge of 0.12 ns (7.27 to 7.58 ns over the table), against
6.45 ns for the 512x64, and 2.67 ns against 2.35 ns at fast. ``A_DLY`` is
tied high, the BIST pins are tied off, and in ``test_mode`` every bank is
held disabled, as in A.

Sizes and outline
~~~~~~~~~~~~~~~~~

The outline follows A's rule (Sizes and margins). It is 4:1 with the long
edges north and south, and its core is sized at 53% on the plan's basis,
which is the standard-cell area of the scan netlist plus the SRAM area
over the core area. The floorplan stage computes it as it did for A:

* The target core area is (563,950 + 1,055,785) / 0.53 = 3,056,104 um2.
* The margins are 10.08 um (21 sites of 0.48 um) at the west and east
  edges and 11.34 um (3 rows of 3.78 um) at the north and south edges.
* The die height that gives the target core at 4:1 is 887.99 um. That is
  228.9 rows of core, rounded up to 229, so the die is 229 x 3.78 +
  2 x 11.34 = 888.30 um high and 4 x 888.30 = 3,553.20 um wide.
* The core holds the whole sites that fit, 7,360 of them, so it is
  3,532.80 um wide.

+----------------------------------------------+----------------------------+----------------------------+
| Figure                                       | A                          | D                          |
+==============================================+============================+============================+
| SRAMs                                        | 8 x 150,102 um2 =          | 4 x 263,946 um2 =          |
|                                              | 1,200,819 um2              | 1,055,785 um2              |
+----------------------------------------------+----------------------------+----------------------------+
| SRAM size                                    | 784.48 x 191.34 um         | 784.48 x 336.46 um         |
+----------------------------------------------+----------------------------+----------------------------+
| Cells at synthesis, and sign-off's logic     | 34,821, 32,392             | 33,990, 32,105             |
| cells                                        |                            |                            |
+----------------------------------------------+----------------------------+----------------------------+
| Registers                                    | 5,126                      | 4,475                      |
+----------------------------------------------+----------------------------+----------------------------+
| Standard-cell area at synthesis              |                            | 498,794 um2                |
+----------------------------------------------+----------------------------+----------------------------+
| Standard-cell area of the scan netlist       | 609,903 um2                | 563,950 um2                |
+----------------------------------------------+----------------------------+----------------------------+
| Core                                         | 3,744.48 x 918.54 um,      | 3,532.80 x 865.62 um,      |
|                                              | 3,439,455 um2              | 3,058,062 um2, 229 rows,   |
|                                              |                            | from (10.08, 11.34) to     |
|                                              |                            | (3,542.88, 876.96) um      |
+----------------------------------------------+----------------------------+----------------------------+
| Die                                          | 3,764.88 x 941.22 um,      | 3,553.20 x 888.30 um,      |
|                                              | 3,543,580 um2              | **3,156,307.56 um2**       |
+----------------------------------------------+----------------------------+----------------------------+
| Utilization at the floorplan                 | 52.6%                      | 53.0%                      |
+----------------------------------------------+----------------------------+----------------------------+
| Utilization after global placement (the      | 53.6%                      | 54.1% (597,799 um2 of      |
| plan's basis, port buffers and ties in)      |                            | cells)                     |
+----------------------------------------------+----------------------------+----------------------------+
| Utilization of the final layout              | 54.7% (679,968 um2 of      | 55.4% (637,375 um2 of      |
|                                              | cells)                     | cells)                     |
+----------------------------------------------+----------------------------+----------------------------+
| Center channel between the SRAM columns      | 596.56 um                  | 1,963.84 um, full height   |
+----------------------------------------------+----------------------------+----------------------------+
| Logic band between the SRAMs of a column     | 535.86 um                  | 192.70 um                  |
+----------------------------------------------+----------------------------+----------------------------+

D has four bank wrappers and two transport columns fewer than A, and 651
registers and 45,953 um2 of scan netlist less. The layout figures of D here
and below are those of ``d-4``, release 1.6's layout. Release 1.7's layout
is ``d-5`` (Runs, release-9). Like ``d-3``, ``d-4`` keeps the synthesized
netlist, outline, macros and pins of the first pass ``d-1`` and its global
placement, and it adds 35 groups of spare cells
after that (Runs, d-1, d-3, d-4).

Floorplan
~~~~~~~~~

Two columns of two SRAMs stand flush with the west and east core edges, P0
north in R0 with its pins facing south and P1 south in MX with its pins
facing north. Bank ``b`` stands in column ``b``, so the read and the write
bank of one position share a column. Each macro has a 10 um halo, and its
area carries a placement blockage as in A.

+---------------------------------------+------------------------+-------------+
| Macro                                 | Lower-left corner (um) | Orientation |
+=======================================+========================+=============+
| ``u_line_buffer.u_bank_p0_b0.u_sram`` | (10.08, 540.50)        | R0          |
+---------------------------------------+------------------------+-------------+
| ``u_line_buffer.u_bank_p1_b0.u_sram`` | (10.08, 11.34)         | MX          |
+---------------------------------------+------------------------+-------------+
| ``u_line_buffer.u_bank_p0_b1.u_sram`` | (2,758.40, 540.50)     | R0          |
+---------------------------------------+------------------------+-------------+
| ``u_line_buffer.u_bank_p1_b1.u_sram`` | (2,758.40, 11.34)      | MX          |
+---------------------------------------+------------------------+-------------+

::

                     north edge: pix_in_ pins, x 1,908.00 to 1,997.28
    y 876.96   +--------------+-------------------------------------------------------------------+--------------+
               | P0 b0  R0    |               :            loop region              :             | P0 b1  R0    |
               | pins south   |               :     distance units, select,         :             | pins south   |
    y 540.50   +--------------+               :     weighting            +---------+:             +--------------+
     W pins    | bank 0 band, | register      :                          | control-|: input stage,| bank 1 band  |
     y 378.42  | bridge       | file          :                          | ler,    |: read queue  |              |
     to 452.34 |              |               :                          | write   |:             |              |
               |              |               :                          | data    |:             |              |
               |              |               :                          +---------+:             |              |
    y 347.80   +--------------+               :                                     :             +--------------+
               | P1 b0  MX    |               :                                     :             | P1 b1  MX    |
               | pins north   |               :                                     :             | pins north   |
    y 11.34    +--------------+-------------------------------------------------------------------+--------------+
      x      10.08         794.56         1,289.73                  2,066    2,263.24        2,758.40       3,542.88
                     south edge: drop_out_ pins, x 1,506.72 to 1,530.72

The center channel runs the full height between the columns, 1,963.84 um
wide (x 794.56 to 2,758.40 um). The band beside each column, between its two
macros, is 192.70 um high (y 347.80 to 540.50 um) and holds that column's
pin-edge registers and its transport stage to the center. The west pins
(89) lie within the west band's height, because the macros block Metal1 to
Metal4 above and below it. At A's pitch of 0.84 um they take 73.92 um of the
band's 192.70 um. The pixel pins (53, north) and the drop pins (17, south)
are held within 600 um at the channel's middle (``PIN_SPAN``), over the
loop.

The loop's region spans the channel's height instead of the band, which in
D is too low for it (DR27). It is centered on x = 1,776.48 um, the middle of
the core and of the channel, and holds the cells that launch the half-cycle
bank inputs as well (DR28). The region's cell count and area below are
those of ``d-3``, and were not measured again on ``d-4``.

+--------------------------+--------------------------------+-----------+----------+-------------------------+
| Region                   | Holds (layout setting)         | Density   | Cells,   | Extent (um)             |
|                          |                                |           | area     |                         |
+==========================+================================+===========+==========+=========================+
| Loop                     | distance units, select,        | 0.40      | 25,145,  | x 1,289.73 to 2,263.24, |
|                          | weighting stage, and the       | (A's)     | 337,076  | the core's height       |
|                          | line-buffer controller's       |           | um2      | (973.5 um wide)         |
|                          | address registers, bank        |           |          |                         |
|                          | requests and address mux       |           |          |                         |
|                          | (``LOOP_CLUSTER``)             |           |          |                         |
+--------------------------+--------------------------------+-----------+----------+-------------------------+

Outside the region, ``d-3`` placed the bridge in the west band beside its
pins, most of the register file west of the loop's region, the output stage
just west of it at the south edge, and the input stage and the read queue
east of it, as the drawing shows. Inside it, the placer put the
controller's address registers and bank requests at x = 2,217 to 2,244 um
and the write-data registers at x = 2,066 to 2,214 um, at the region's east
edge. These places were measured on ``d-3``, whose global placement
``d-4`` keeps. ``d-5`` is placed anew with the same settings, and
``runs/routed_d.png`` shows ``d-5`` with its spare groups.

The ``pix_clk`` root comes in from its west pin through the west band to
the channel's middle, and the tree balances both columns. The grid is A's,
with Metal1 followpins, Metal5 straps over the bands and the macros, and
TopMetal1 straps as the supply pins, which the chip feeds from TopMetal2
("Regulus-HT integration notes", Derivative D). Only the TopMetal1 straps'
offset differs (8.7 um from the core's west edge instead of 18.9 um,
``GRID_TOP_OFFSET``), because A's put one strap across the ends of six
Metal5 straps beside the east column with an overlap too narrow for a via
(Runs, d-3). The flow keeps the grade's practice: the kit's via resistance,
the tree built with the region lifted, the trees of ``scan_en`` and ``test_mode``, the reset branch of the
falling-edge bank enables, and hold repair at 60 ps of uncertainty with a
margin of 0.04 ns.

Read capture and the SRAM clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read capture is the path to design for. With the 5% late derate the
1024x64's access is about 0.9 ns longer than the 512x64's at slow, so A's
+1.163 ns would shrink to about +0.26 ns on a tree like A's. The capture
registers stay at each bank's pin edge with no logic in front of them, and
the clock tree gives every SRAM clock pin a lead over the mean arrival of
its own capture registers, as the grade's tree does. The target is 0.3 ns
at slow (``SRAM_CLOCK_LEAD``), and the tree aims 0.05 ns past it
(``SRAM_CLOCK_MARGIN``). That projects read capture to about +0.55 ns.
``make clock-report-d`` checks the lead on sign-off's parasitics and fails
where a pin leads its capture registers by less than 0.3 ns at slow.

The SRAM clock lead takes from the falling-edge registers to the SRAM what
it gives to read capture, and adds the same to the hold margin at the SRAM
inputs. A's +1.467 ns on that group projected to about +1.17 ns.

On ``d-4``, ``make clock-report-d`` measured leads of
0.376 to 0.399 ns at slow on sign-off's parasitics (p0_b0 0.384, p0_b1
0.399, p1_b0 0.376 and p1_b1 0.386 ns), and 0.154 to 0.162 ns at fast
(``d-3``: 0.443 to 0.462 and 0.184 to 0.192 ns). On ``d-3``'s placed run,
with ideal clocks and no lead, read capture had +0.442 ns. On the routed
layout ``d-4`` it has +0.720 ns, and the falling-edge registers to the
SRAM +1.299 ns (``d-3``: +0.806 and +1.502 ns, ``d-2``: +0.714
and +1.849 ns).

Half-cycle bank inputs
~~~~~~~~~~~~~~~~~~~~~~

The bank inputs (both addresses through their mux, ``bank_write``,
``bank_request`` and the 60 bits of write data) are launched on the rising
edge in the channel and captured by the falling-edge registers at the
bank's pin edge, half a period later. The column centers lie about 1.37 mm
from the die's center, a little nearer than A's outer columns (1.48 mm).
The first estimate (DR28) took the source's distance from the columns as
what sets this group: from the channel's east end, bank 0's wires would
have been over 2 mm long.

As measured on D's first two layouts, the group is set by the far pins of
the far column more than by the controller's place. The falling-edge
registers spread along each macro's 784 um pin edge, so the far pins of
both columns stand about 1.75 mm from the middle as well. With the
controller at the east edge of the loop's region (``d-1``, x about
2,234 um) the group had +0.876 ns at sign-off, and with it in a region of
its own at the middle (``d-2``) +0.808 ns, while the loop's units wrapped
round that region and L2 fell from +0.807 to +0.417 ns and L3 from +0.996
to +0.674 ns. The controller's place is therefore chosen by the measured
slack of the half-cycle group and the loop stages together, and D's
layout settings keep the place with the larger margin in both (DR28, as
measured): ``d-1``'s, with the controller in the loop's region
(``LOOP_CLUSTER``). ``d-3`` keeps ``d-1``'s placement and ``d-4`` its global
placement, and ``d-5`` is placed anew with the same settings.

The group had +0.974 ns on ``d-3``'s placed run. On the routed layout
``d-4`` it has +0.681 ns at slow (``d-3``: +0.991 ns), against
A's +0.489 ns. The worst path runs from ``u_weighting.completed[40]`` to
``u_line_buffer.u_bank_p0_b0.data_pin[40]``, from the region's east edge to
the west column. In ``d-3`` the same path had +1.237 ns. In ``d-4`` two of
its repair inverters stayed at the smaller size, and the weighting stage's
gated clock arrives 0.24 ns later (Runs, d-4).

Fallbacks
~~~~~~~~~

Two fallbacks stand ready, each taken only if a placed run leaves its group
under 0.1 ns at slow. Each RTL change of D is proved equal to D's RTL before
it, from reset.

* Half-cycle bank inputs: the grade's planned change. The mux and one
  rising-edge register set per column move to the strip edge, with the same
  reset values, as the read-data transport stage already is. The long wire
  then gets a full cycle, and only a local hop stays in the half cycle. The
  read queue must be shown to refill at one more cycle of latency.
* Read capture: a read of two cycles. The capture register loads in the
  second cycle, and no access of any kind reaches a bank in the cycle after
  a read of it. A read also waits while the weighting stage's next write,
  one cycle ahead of ``write_valid``, points at the same bank, because a
  write after a stall could otherwise land in that cycle (DR29). The
  two-cycle path gets a timing exception with its reason, and an assertion
  in the RTL checks that no bank is accessed in the cycle after a read. A
  popped queue entry is then refilled in 7 cycles, within the 9 that the
  queue's three credits cover.

Neither was needed. The placed run of ``d-3`` (``d-1``'s placement) gave
read capture +0.442 ns and the half-cycle group +0.974 ns (``d-2``: +0.441
and +1.308 ns), so D's RTL has neither change. On the routed layout ``d-4`` the
two groups kept +0.720 and +0.681 ns.

Path groups
~~~~~~~~~~~

The layout ``d-4`` timed by path group with the parasitics of its
whole sign-off run ``whole-d-5`` (``make path-groups-d``). Setup is at slow
and hold at fast, each the worse of ``func`` and ``shift``. A's figures are
those of ``rebuild-2`` (Slack by path group). The placed figures are
estimates on ``d-3``'s detailed placement with ideal clocks, before the
tree, and were not taken again on ``d-4``. The last column gives ``d-2``
with the controller's region at the middle.

+---------------------------------------------+---------------+---------------+---------------+---------------+
| Group                                       | A, setup /    | ``d-3``       | ``d-4``       | ``d-2``       |
|                                             | hold (ns)     | placed, setup | routed, setup | routed, setup |
|                                             |               | (ns)          | / hold (ns)   | (ns)          |
+=============================================+===============+===============+===============+===============+
| Loop stage L1                               | +1.367 /      | +0.536        | +0.934 /      | +0.968        |
|                                             | +0.136        |               | +0.221        |               |
+---------------------------------------------+---------------+---------------+---------------+---------------+
| Loop stage L2                               | +1.255 /      | +0.623        | +0.809 /      | +0.417        |
|                                             | +0.148        |               | +0.182        |               |
+---------------------------------------------+---------------+---------------+---------------+---------------+
| Loop stage L3                               | +1.056 /      | +0.636        | +0.821 /      | +0.674        |
|                                             | +0.237        |               | +0.208        |               |
+---------------------------------------------+---------------+---------------+---------------+---------------+
| SRAM read capture                           | +1.163 /      | +0.442        | +0.720 /      | +0.714        |
|                                             | +2.079        |               | +2.359        |               |
+---------------------------------------------+---------------+---------------+---------------+---------------+
| SRAM address and data into the falling-edge | +0.489 /      | +0.974        | +0.681 /      | +0.808        |
| registers (half cycle)                      | +4.492        |               | +4.563        |               |
+---------------------------------------------+---------------+---------------+---------------+---------------+
| Falling-edge registers to the SRAM (half    | +1.467 /      | +2.139        | +1.299 /      | +1.849        |
| cycle)                                      | +4.070        |               | +4.151        |               |
+---------------------------------------------+---------------+---------------+---------------+---------------+
| Pixel ports                                 | +1.552 /      | +1.317        | +1.382 /      | +1.496        |
|                                             | +0.111        |               | +0.102        |               |
+---------------------------------------------+---------------+---------------+---------------+---------------+
| Drop ports                                  | +2.313 /      | +1.318        | +1.495 /      | +1.498        |
|                                             | +0.149        |               | +0.144        |               |
+---------------------------------------------+---------------+---------------+---------------+---------------+
| Register port                               | +7.616 /      | +6.338        | +6.957 /      | +7.358        |
|                                             | +0.090        |               | +0.108        |               |
+---------------------------------------------+---------------+---------------+---------------+---------------+
| Crossings (setup against the 8.695 ns       | +7.347 /      | +7.341        | +7.241 /      | +6.982        |
| bound)                                      | +0.127        |               | +0.116        |               |
+---------------------------------------------+---------------+---------------+---------------+---------------+
| Recovery and removal                        | +0.756 /      | +0.149        | +0.715 /      | +1.027        |
|                                             | +0.316        |               | +0.226        |               |
+---------------------------------------------+---------------+---------------+---------------+---------------+
| Recovery into the falling-edge bank enables | +0.756        | +0.644        | +1.096 /      | +1.027        |
| (half cycle)                                |               |               | +4.743        |               |
+---------------------------------------------+---------------+---------------+---------------+---------------+
| All paths                                   | +0.489 /      | +0.149        | +0.681 /      | +0.417        |
|                                             | +0.063        |               | +0.082        |               |
+---------------------------------------------+---------------+---------------+---------------+---------------+

The worst setup path of ``d-4`` is the half-cycle path from
``u_weighting.completed[40]`` to ``u_bank_p0_b0.data_pin[40]``. The worst
recovery check runs into a distance unit (``u_pix_reset_sync.stage2`` to
``g_unit[4]`` ``candidate[35]``), as it did in ``d-3``, where it was the
worst setup path, and the worst loop path lies in L2 inside ``g_unit[3]``
(``difference[2]`` to ``distance[18]``). On ``d-3``'s placed run the reset
net had no tree yet, so recovery read +0.149 ns there. The worst hold path
runs from ``g_unit[4]`` ``difference[43]`` into the scan data pin of
``u_select.meta_first``. In ``d-3`` it was the pixel input
``pix_in_data[41]`` into the input stage's skid register.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

D's RTL is built by ``make d-rtl`` from the RTL of ``rtl/`` as it stands,
which carries the mends of DR30 and DR41: C's patch ``eco/c/rtl.patch`` and
then ``d/rtl.patch`` are applied to a copy, with ``N_COMB`` = 10. The
outline is fixed at the figures of ``d-1`` in D's layout settings
(``DIE_AREA`` and ``CORE_AREA`` in ``flow/config_d.mk``): die 3,553.20 x
888.30 um, 3,156,307.56 um2, and core (10.08, 11.34) to (3,542.88, 876.96)
um. The flow run again on the fixed outline gave the same DEF.

D's die-area goal in its locked limits holds this outline (3,156,250 to
3,156,350 um2). Release 1.5 released D from ``d-3`` (commit 4e4c657, DEF
sha256 bb9ec7eb...), which keeps the RTL, the outline, the macros, the pins
and ``d-1``'s placement, and moves only the grid's TopMetal1 straps. Its
whole sign-off run ``whole-d-4`` ended in SIGNOFF PASS with the goal
passing. Release 1.6 released D from ``d-4`` (flow of commit 6431a97, DEF
sha256 ce6156bc...), which is ``d-3`` with spare cells in its base (Revision
D1, Spare cells in D's base). Its whole sign-off run ``whole-d-5`` ended in
SIGNOFF PASS with the goal passing. Both runs were recorded. Release 1.7
releases D and D1 from ``d-5`` (run ``release-9``, commit 7f19484), signed
off whole by ``release-10``, and ``runs/signoff.csv`` holds the figures recorded on
release-9's layouts (Runs, release-9). The second
layout ``d-2`` (commit 373edfa), with the controller's region at the middle,
was signed off by ``whole-d-3`` and is not released (DR28, as measured).

Revision D1
-----------

Revision D1 (``regulus_ht_d1``) has D's RTL and D's layout under its own
name and sign-off. ``make d1-rtl`` copies D's RTL to ``build/rtl_d1/``,
which ``design_d1.json`` lists, ``make synth-d1`` synthesizes that copy for
sign-off's equivalence check, and ``make gds-d1`` copies D's final layout
files to ``build/flow_d1/``. D1 therefore has D's ports, outline, pins,
clocks, budgets and register port, the wait included ("Regulus-HT
interface", Wait after an acknowledge). Its sign-off configuration
``signoff/regulus_ht_d1.toml`` is its own, under D1's locked limits, which
equal D's and hold D's die-area goal, and ``make checks-d1`` holds D1's
final DEF, netlist and GDS equal to D's byte for byte.

The wait
~~~~~~~~

After an acknowledge the bridge of every level keeps a wait, one register
on ``cfg_clk``, and issues nothing to the pixel side while it is set. It
stops a host that holds ``reg_req`` after an acknowledge on the first two
edges of a pixel reset from having its access made again on the reset
register file (DR30).

+----------------+--------------------+-------------+----------------------------------------------+
| Register       | Module             | Clock       | Reset                                        |
+================+====================+=============+==============================================+
| ``ack_wait``   | ``rht_reg_bridge`` | ``cfg_clk`` | to 0, only while ``rst_n`` and               |
|                |                    |             | ``pixel_reset_released`` are both low        |
+----------------+--------------------+-------------+----------------------------------------------+

* It is set at every edge that sees ``reg_ack`` (``ack_out``) and
  ``reg_req`` both high.
* It is cleared at every edge that sees ``reg_req`` low, during an abort
  too.
* ``issue`` requires it clear.

The state register can't hold the wait, because a cfg reset during it
returns the bridge to ``IDLE``, and in C and its derivatives it does so
after the pixel reset has already set ``request_fresh`` and cleared the kept
tag (DR31). The wait is therefore cleared by neither reset alone: ``rst_n``
is the bridge's synchronized cfg reset and ``pixel_reset_released`` the
abort reset synchronizer's output. Both are low at power-up, so the wait
starts clear. Two overlapping resets clear it too, and a request held
through both is then a new access, made on the reset register file. The
seven-edge host rule stays for that case alone.

The wait is entered only with ``reg_req`` high and left at the first edge
with ``reg_req`` low, whatever the abort does, so a host that lowers and
raises ``reg_req`` across the abort is served (DR32). It is set at an edge
that sees ``reg_ack`` and not as ``reg_ack`` rises, because a cfg reset in
the cycle after the rise clears ``reg_ack`` before a host on ``cfg_clk`` can
see it, and the held request must then be answered again (DR36). A normal
access sets the wait while ``reg_ack`` is high and clears it on the edge
that lowers ``reg_ack``, so it costs no cycle.

Spare cells in D's base
~~~~~~~~~~~~~~~~~~~~~~~

D's base is built with ``d-3``'s flow and settings and groups of spare
cells: 17 at the clusters of the table below and one at each place of a
260 um grid that no cluster group covers, 35 groups on ``d-4`` (Runs, d-4;
18 on the grid)
and 33 on the layout of release 1.7 (462 cells, 5,988 um2, 0.94% of the
standard-cell area; 16 on the grid), since the clusters move with the
placement. A group holds what a fix
of control logic takes, with DR18's and DR30's fixes as the model: two
inverters, a NAND2, a NAND3, two NOR2, a NOR3, an AND-OR (``a21oi``), an
OR-AND (``o21ai``), a two-input multiplexer, a buffer, a delay cell
(``dlygate4sd3_1``) and a scan flop with asynchronous reset
(``sdfrbpq_1``), with one tie-low cell for all their inputs. On ``d-4`` the
490 cells took 6,350 um2, 1.0% of the standard-cell area. They are counted
apart from the synthesized netlist, which they don't change.

+-------------------------------------------------------------+--------+
| Place                                                       | Groups |
+=============================================================+========+
| Register bridge                                             | 4      |
+-------------------------------------------------------------+--------+
| Register file's port and apply                              | 3      |
+-------------------------------------------------------------+--------+
| Line-buffer controller                                      | 4      |
+-------------------------------------------------------------+--------+
| Select                                                      | 3      |
+-------------------------------------------------------------+--------+
| Input stage's frame and apply control                       | 3      |
+-------------------------------------------------------------+--------+
| Grid at a pitch of 260 um over the channel and both bands   | 18, 16 |
+-------------------------------------------------------------+--------+

The groups are inserted after scan stitching, at places taken from the
registers after global placement, and none stands on a macro or its halo.
Every input is tied low and every output is open, and the instance names
begin with ``spare_`` (``SPARE_PREFIX``), so an ECO finds them by query.
Gates and ties are ``dont_touch``. Flops are not, because a ``dont_touch``
flop stops the tree builder, and their clock and reset are tied low, so
they are no sinks of the tree. The stitcher, the scan checks and the tie
repair leave the prefix out (DR34). The settings are ``SPARE_CELLS``,
``SPARE_CLUSTERS`` and ``SPARE_GRID_PITCH`` in ``flow/config_d.mk``. A, B,
C and the grade have no spares, and rebuild byte for byte with the spare
scripts. The utilization on the plan's basis is read before the spares go
in. On ``d-4`` it stayed at 54.1%, the spares added 0.21 points to it, and
the final figure was 55.4%, against 55.3% on ``d-3``. ``make spare-distance-d``
measures the distance from each register of the bridge, the register file
and the controller to the nearest spare of each kind.

Checks of D1
~~~~~~~~~~~~

+---------------------------------------------------------+--------------------------------------------+
| Check                                                   | Target                                     |
+=========================================================+============================================+
| D1's netlist equal to D1's RTL from reset, with         | ``make proof-d1``                          |
| ``scan_en`` low                                         |                                            |
+---------------------------------------------------------+--------------------------------------------+
| Register port with both resets free and no host bound,  | ``make port-proof-d1``                     |
| with an acknowledge within 17 edges                     |                                            |
+---------------------------------------------------------+--------------------------------------------+
| Held-request test with C's groups and D1's own          | ``make held-request-d1``,                  |
| (``slow_host``, ``pixel_access``, ``wait_cfg_reset``,   | ``make held-request-d1-netlist``           |
| ``fast_host``, ``overlap_wait``, ``missed_ack``,        |                                            |
| ``power_up``), on the RTL and the netlist               |                                            |
+---------------------------------------------------------+--------------------------------------------+
| Acknowledge cleared by a cfg reset before an edge saw   | ``make held-request-missed-ack-d1``        |
| it (DR36), alone                                        |                                            |
+---------------------------------------------------------+--------------------------------------------+
| The slow-host and cfg-reset groups on D's RTL and       | ``make held-request-slow-host-d``,         |
| netlist, and the slow-host group on A's RTL             | ``make held-request-slow-host-d-netlist``, |
|                                                         | ``make held-request-slow-host-a``          |
+---------------------------------------------------------+--------------------------------------------+
| Locked bench with D1's access checker                   | ``make access-checks-d1``                  |
+---------------------------------------------------------+--------------------------------------------+
| Locked bench in both simulators, RTL and netlist, and   | ``make bench-d1``,                         |
| mutants of the wait                                     | ``make bench-d1-netlist``,                 |
|                                                         | ``make mutants-d1``                        |
+---------------------------------------------------------+--------------------------------------------+
| A pixel taken on the edge after ``ENABLE`` falls (DR41) | ``make enable-fall-d1``                    |
+---------------------------------------------------------+--------------------------------------------+
| D's own checks on D1's layout, and D1's final DEF,      | ``make checks-d1``                         |
| netlist and GDS equal to D's byte for byte              |                                            |
+---------------------------------------------------------+--------------------------------------------+

Each check of the project's own is seen to fail on a bad input:
``make port-proof-d1-bad``, ``make proof-d1-bad`` and
``make held-request-slow-host-bad`` on bridges without the wait,
``make access-checks-d1-bad`` on the patches of ``d1/mutants/`` and
``d1/broken/``, ``make enable-fall-bad`` on the input stage without the
mend of DR41, and the byte comparison of ``make checks-d1``
(``same-layout-d1``) on a copy of D1's DEF with a changed line. D1 is
signed off as its own level by ``make signoff``, which also runs
``proof-d1``, ``checks-d1`` and ``port-proof-d1``.

Revision D2
-----------

D draws 26.45 mW at the workload (run ``whole-d-5``), and 9.56 mW of it is
in the register file. Its staging and working copies and its read-data hold
are clocked on every ``pix_clk`` edge and hold through multiplexers, while
they load only on a register write, at an apply or once an access. Revision
D2 (``regulus_ht_d2``) is D's next full-mask stepping. It gates those
clocks, keeps the bridge's wait as every level does (Revision D1, The
wait), and is laid out again in D's floorplan, so the chip places it where
it places D1. D2's ports and registers behave as D1's ("Regulus-HT
interface", Wait after an acknowledge, and Revision D2).

The RTL change is a patch on D1's RTL, ``d2/rtl.patch``, applied by
``make d2-rtl`` to a copy in ``build/rtl_d2/`` that ``design_d2.json``
lists. D2 has its own sign-off configuration ``signoff/regulus_ht_d2.toml``
under D's limits, D's die-area goal and a goal of at most 22.0 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The split of D's power by module and by register group is in Runs, power-d,
from the power report and workload activity of ``whole-d-5``. A held scan
flop draws about 4.9 uW inside the cell at 115 MHz, and its leaf buffer adds
about 1.2 uW. The register file's 1,468 flops of the planned groups load in
under 0.1% of the cycles, and gating them was estimated to save 8.8 mW,
which would put D2 near 17.6 mW. That is more than the plan's first estimate
of 5 mW, which took 21 fJ for a flop's clock pin.

Clock gates
~~~~~~~~~~~

Every gate is an ``rht_clock_gate`` with its test enable from ``scan_en``.
The enable is formed from registers of ``pix_clk`` in the cycle before the
edge that it gates, and the gate's latch holds it through the high phase,
so a gated register captures on exactly the edges on which D1's enabled
register captures. The gated registers lose their hold multiplexers.

Every gate of a group with a reset is also open while the register file's
reset is asserted. The registers reset asynchronously as in D1, but a
simulator applies such a reset only at an edge of the reset or the clock,
and the testbench's power-up reset is low from time zero. With the gates
shut through the reset, the first D2 build read 0 for the line length and
the upper limits after power-up in sign-off's bench (run ``regs``). The
read-data hold has no reset, and its gate stays shut, so that it holds as
in D1 and the proof against D1 holds.

+-------------------------------------------+-------+-------+-------------------------------------------+
| Group                                     | Gates | Flops | Enable                                    |
+===========================================+=======+=======+===========================================+
| Each entry's first word                   | 10    | 32    | staging write to 0x10 + 2k                |
+-------------------------------------------+-------+-------+-------------------------------------------+
| Each entry's second word                  | 10    | 28    | staging write to 0x11 + 2k                |
+-------------------------------------------+-------+-------+-------------------------------------------+
| Limit words (0x06 to 0x09)                | 4     | 32,   | staging write to the word's address       |
|                                           |       | 16,   |                                           |
|                                           |       | 32,   |                                           |
|                                           |       | 16    |                                           |
+-------------------------------------------+-------+-------+-------------------------------------------+
| Line length (0x04), entry enables (0x05)  | 2     | 12,   | staging write to the word's address       |
|                                           |       | 10    |                                           |
+-------------------------------------------+-------+-------+-------------------------------------------+
| Working line length, enables and limits   | 1     | 118   | the apply's copy (``copy_now``)           |
+-------------------------------------------+-------+-------+-------------------------------------------+
| Working entries, two to a gate            | 5     | 120   | the apply's copy (``copy_now``)           |
+-------------------------------------------+-------+-------+-------------------------------------------+
| Read-data hold                            | 1     | 32    | ``access``                                |
+-------------------------------------------+-------+-------+-------------------------------------------+

A staging write is a write that is not a repeat while no apply is pending,
as in D1. A gate never spans two words, since a gated register would take
the other word's write data (DR37). The command address, write data, write
enable and tag keep D1's hold multiplexers, because they capture the
bridge's ``cfg_clk`` holding registers and the multiplexer's select is that
crossing's qualifier (DR40). Other groups that meet the rule by the
workload's figures are left as they are: the input stage's skid and count
and the controller's addresses load once a pixel and fall under a third
only by the workload's idle slots, and the output stage's second entry
loads only when ``drop_out_ready`` falls, which the workload never does
(Runs, power-d).

Layout
~~~~~~

D2 is built by D's scripts and settings with D2's netlist
(``flow/config_d2.mk``, ``make gds-d2``). Outline, macros, halos, grid,
regions and spare groups come out as D's. The pin placer follows the
netlist, so D2 takes every pin's layer and box from D's floorplan
(``PIN_LAYOUT``), as the grade takes A's. The tree builder moved the new
gates back toward their enables, up to 435 um from their registers, so the
detailed placement stage puts each register-file gate at the centroid of
its registers (``GATE_AT_CENTROID``) and the clock tree stage holds it there
while the tree is built. The tree is balanced with D's target skew.
``make gate-centroid-d2`` measures each gate against its registers, and
``make floorplan-compare-d2`` holds outline, macros, pins, their order and
the upper grid to those of D's final layout.

Checks of D2
~~~~~~~~~~~~

+---------------------------------------------------------+-------------------------------------+
| Check                                                   | Target                              |
+=========================================================+=====================================+
| D2's RTL equal to D1's RTL at the register file's       | ``make rtl-proof-d2``               |
| outputs from reset, the gate's latch and AND in the     |                                     |
| model, every other file checked to be D1's              |                                     |
+---------------------------------------------------------+-------------------------------------+
| D2's netlist equal to D2's RTL from reset, with         | ``make proof-d2``                   |
| ``scan_en`` low                                         |                                     |
+---------------------------------------------------------+-------------------------------------+
| D1's register-port proof on D2's RTL                    | ``make port-proof-d2``              |
+---------------------------------------------------------+-------------------------------------+
| Locked bench, D1's access checker and held-request      | ``make bench-d2``,                  |
| groups on D2's RTL and netlist                          | ``make access-checks-d2``,          |
|                                                         | ``make held-request-d2``            |
+---------------------------------------------------------+-------------------------------------+
| Power by module and group against D's                   | ``make power-groups-d2``            |
+---------------------------------------------------------+-------------------------------------+
| Gates at their registers, floorplan against D's layout  | ``make gate-centroid-d2``,          |
|                                                         | ``make floorplan-compare-d2``       |
+---------------------------------------------------------+-------------------------------------+

The bad inputs are ``make rtl-proof-d2-bad`` (a gate across two words, an
enable a cycle late, the latch taken out), ``make proof-d2-bad``,
``make port-proof-d2-bad`` and ``make gate-centroid-d2-bad``.
