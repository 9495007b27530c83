Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. A second reading of the
plan and the requirements added DR10 to DR12. The plan's section on the
130 MHz grade was reviewed in the same way by a reviewer who had no part in it,
which added DR15 to DR17. DR18 was found in verification, by the register
access checker. The plan's section on revision C was reviewed in the same way,
which added DR19 to DR24, and DR25 was found in that plan while its RTL patch
was written. The plan's section on derivative D was reviewed in the same way,
which added DR27 to DR29. DR30 was found by the proof of the register
port across a pixel-reset abort. The plan's section on revision D1 was
reviewed in the same way, which added DR31 to DR35, and DR36 was found in
verification of D1, by the held-request test. The plan's D2 section was
reviewed in the same way, which added DR37 to DR40. DR41 was found by
reading the input stage against the plan's rule for ``ENABLE``. Each finding below is fixed in
the specification or the floorplan, or kept with its reason, and each names
the test or run that covers it. Bench runs are those of the top-level testbench
(``tb/regulus_ht_tb.sv``).

+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| Id   | Failing case                                | Severity | Fix or reason for none                           | Covered by                    |
+======+=============================================+==========+==================================================+===============================+
| DR1  | A page ending at x = 0 with a cyan error of | high     | ``sof`` flushes all running state: feedback      | bench run ``pages``           |
|      | +255 hands +79 to the next page's first     |          | cleared, no down errors or tail forwarding for   |                               |
|      | pixel through the feedback, and 143 more    |          | line 0, queued reads dropped, count and          |                               |
|      | through the tail registers. The prefetcher  |          | direction reloaded                               |                               |
|      | keeps the old line parity, so the new page  |          |                                                  |                               |
|      | reads mirrored down errors from line 1 on.  |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR2  | Copying the configuration when ``sof`` is   | high     | The ``sof`` pixel waits at the input until the   | bench run ``apply``           |
|      | accepted gives the last pixels of the old   |          | loop and code lookup are empty, then the copy is |                               |
|      | page the new table; copying when it enters  |          | made. ``APPLY_PENDING`` is readable.             |                               |
|      | L1 counts the ``sof`` pixel with the old    |          |                                                  |                               |
|      | line length (2,048 changed to 1).           |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR3  | A pixel reset at x = 1000 of a right-to-    | medium   | ``ENABLE`` is clear after reset, and pixels are  | bench run ``reset_pix``       |
|      | left line resumes as position 0 of line 0   |          | dropped until the next ``sof``                   |                               |
|      | with the reset table, and mirrors the       |          |                                                  |                               |
|      | following lines.                            |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR4  | A write acknowledged by the pixel side just | medium   | The pixel reset reaches the bridge as an abort;  | bench run ``reset_race``      |
|      | before a pixel reset is reported to the     |          | the bridge drops its request and the held        |                               |
|      | host, or repeated, depending on a few ns.   |          | ``reg_req`` is made again after the reset        |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR5  | With ``N_COMB`` = 11 an enable mask of      | medium   | Entries at and above ``N_COMB`` read zero and    | bench run ``regs``            |
|      | 0x800 passes, and every pixel leaves as     |          | ignore writes, ``N_COMB`` is in ``STATUS``, and  |                               |
|      | 0x000. A lower limit above its upper one is |          | an apply with no implemented entry, a bad line   |                               |
|      | accepted.                                   |          | length or low above high is refused              |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR6  | SRAM input hold is about 1.0 ns at the slow | high     | Falling-edge launch registers at each bank's pin | placed and routed timing at   |
|      | corner. A hold chain repaired at fast misses|          | edge, at the head of their chains; hold repaired | both corners, hold at every   |
|      | slow by about 0.19 ns on 576 endpoints.     |          | and counted at both corners                      | bank input (``runs/``)        |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR7  | Transport nets of 1.2 to 1.6 mm and the     | medium   | Long transport nets buffered by wire length in   | readiness count on the first  |
|      | bank inputs would need about 816 of the B   |          | A. Hold endpoints under 20 ps and nets between   | routed A (``runs/``)          |
|      | stepping's 1,500 cells.                     |          | 1.0 and 1.5 ns counted on the first routed A.    |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR8  | The core is sized at 53% before the tree,   | medium   | None. 53% sizes the outline as floorplans are    | utilization script, both      |
|      | and the final layout reads about 56%.       |          | sized, and both figures are reported.            | figures                       |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR9  | The cell ceiling was read as 48,000.        | none     | Wording fixed: the limit of 64,000 is twice the  | logic cells at every          |
|      |                                             |          | estimate, and the target stays about 32,000.     | synthesis (``runs/``)         |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR10 | With ``cfg_clk`` running, a pixel reset     | medium   | The abort is taken from the reset synchronizer   | crossings check of sign-off;  |
|      | that asserts the bridge's synchronizer      |          | through a second synchronizer, so every bridge   | bench run ``reset_race``      |
|      | asynchronously changes ``reg_ack`` and the  |          | output changes on ``cfg_clk``. ``reg_ack`` rises |                               |
|      | bridge state inside the host's setup        |          | only after the abort has stayed clear for two    |                               |
|      | window.                                     |          | more cycles.                                     |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR11 | An accepted apply stays pending until the   | medium   | Staging writes are ignored while an apply is     | bench run ``apply``           |
|      | next ``sof``. A staging write in that time  |          | pending and set ``STAGING_LOCKED``               |                               |
|      | goes live unchecked, or tears an entry.     |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR12 | After a job the host clears ``ENABLE`` and  | medium   | With no page running (after reset, or once the   | bench run ``apply``           |
|      | applies. The copy waits for a ``sof`` that  |          | block is disabled and drained) the copy is made  |                               |
|      | can't arrive while ``ENABLE`` is clear, so  |          | at once. After every enable, pixels are dropped  |                               |
|      | the host waits forever.                     |          | until the next ``sof``.                          |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR13 | The bench set no time precision. In the     | low      | The bench sets 1 ns and 1 ps itself and fails a  | ``make bench-sims``, bench    |
|      | project's simulator it ran at 1 ns, so the  |          | run in which a reset changes in the same time    | runs ``reset_race`` and       |
|      | pixel reset of ``reset_race`` fell on a     |          | step as a rising clock edge. The design was not  | ``short_reset`` on the late-  |
|      | ``cfg_clk`` edge in 12 of 240 iterations,   |          | at fault                                         | abort copy                    |
|      | and the bench counted that edge as the      |          |                                                  |                               |
|      | reset's first while the design took it as   |          |                                                  |                               |
|      | one before the reset.                       |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR14 | The interface named no minimum reset pulse, | low      | The interface states a 5 ns minimum, the outcome | bench run ``short_reset``     |
|      | and pixel resets shorter than three         |          | of an access by the edge on which ``reg_ack``    |                               |
|      | ``cfg_clk`` cycles during an access were    |          | rises, and what a host's driver must do after a  |                               |
|      | described but never run.                    |          | pixel reset                                      |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR15 | A first projection took recovery of the     | medium   | Half a period to the eight falling-edge bank     | recovery and removal by       |
|      | synchronized pixel reset as a full-cycle    |          | enables and a full period to every other         | endpoint edge on g130-place-2 |
|      | path, -0.217 ns at 7.692 ns. Its worst      |          | ``RESET_B``, at every corner. From the first     | and on the grade's sign-off   |
|      | endpoint on A, the falling-edge enable of   |          | placed run's figures the enables get a reset     | run at every corner (Runs,    |
|      | bank p0_b2, has half a period and projects  |          | branch of their own, with a tap in each column.  | grade-130)                    |
|      | to +0.284 ns, so a reset tree balanced for  |          |                                                  |                               |
|      | the first figure served the wrong           |          |                                                  |                               |
|      | endpoints.                                  |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR16 | The fallback for the half-cycle bank inputs | medium   | If a placed run shows that the layout can't      | half-cycle bank-input group   |
|      | launched only the read address a cycle      |          | close them, every bank input moves into one      | on the grade's placed and     |
|      | earlier. The worst path is a write address  |          | rising-edge register set per column at the strip | routed runs (+0.791 ns on     |
|      | (+0.017 ns projected), and ``bank_write``,  |          | edge, proved from reset. Not used so far.        | g130-place-2)                 |
|      | ``bank_request`` and the write data cross   |          |                                                  |                               |
|      | the same way.                               |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR17 | The specification shares the IR-drop limit  | low      | None. The block is one level with 3% per rail,   | IR drop of the grade with the |
|      | between the levels of a hierarchy, and the  |          | and the drop down to the TopMetal2 crossings is  | chip's stated feed (Runs,     |
|      | block takes the whole 3% per rail.          |          | the chip's. The integration notes state the      | grade-130)                    |
|      |                                             |          | feed.                                            |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR18 | A host that holds ``reg_req`` through a cfg | medium   | Fixed in C by the tag of DR19 with the change of | A, B and the grade:           |
|      | reset gets its access made twice: the       |          | DR25. None in A, B and the 130 MHz grade, whose  | ``make access-cfg-hold``, a   |
|      | transfer already passed to the pixel side   |          | RTL is frozen. The integration notes ask that    | listed miss that fails at     |
|      | is made, and the bridge leaves its reset    |          | their host be reset with ``cfg_rst_n``, or drop  | every offset (Runs,           |
|      | with the request up and issues it again. An |          | ``reg_req`` while it is low, as the bench's host | access-checks). C:            |
|      | ``APPLY`` made twice can start a second     |          | does.                                            | ``make held-request-c`` and   |
|      | apply.                                      |          |                                                  | ``make access-checks-c``.     |
|      |                                             |          |                                                  | Open for A, B and the grade,  |
|      |                                             |          |                                                  | closed in C.                  |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR19 | The host writes ``APPLY``, the bridge       | high     | Each access carries a one-bit tag. A held        | ``make held-request-c``       |
|      | issues it and the pixel side makes it. A    |          | request is issued again with its tag, and the    | (write, read and ``APPLY``    |
|      | 5 ns cfg reset follows while the host, not  |          | register file, which keeps the tag of the last   | over the whole access),       |
|      | on ``cfg_rst_n``, holds ``reg_req``. As     |          | access made, acknowledges a repeated write       | ``make access-checks-c``      |
|      | first planned, the bridge never issues      |          | without making it. A pixel reset clears the kept |                               |
|      | again and ``reg_ack`` stays low, and a host |          | tag.                                             |                               |
|      | that retries makes the ``APPLY`` twice.     |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR20 | Whether a cfg reset before the issue ended  | medium   | With the tag every held access is made once and  | ``make held-request-c``, the  |
|      | in an acknowledge depended on where it      |          | acknowledged after the reset, wherever the reset | sweep from before the first   |
|      | fell, and the planned test expected none at |          | falls, and the test expects that at every        | edge that sees the request to |
|      | every position.                             |          | position.                                        | after the issue, at 5 ns and  |
|      |                                             |          |                                                  | at a longer reset             |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR21 | Set and clear of ``request_fresh`` met on   | medium   | The bridge's new registers take the abort reset  | ``make held-request-c``, a    |
|      | one edge with no priority, and the pixel    |          | synchronizer's output as their asynchronous      | pixel reset in the cycle of   |
|      | reset entered it unsynchronized. With clear |          | reset, so the pixel reset wins and is released   | an issue and one overlapping  |
|      | winning, an access raised during a pixel    |          | on ``cfg_clk``. DR25's synchronizer takes the    | a cfg reset                   |
|      | reset was withdrawn by the abort and never  |          | same reset.                                      |                               |
|      | issued again.                               |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR22 | The intended patch, a clear-wins patch and  | medium   | The proof holds the register file's repeat       | ``make proof-c-released``,    |
|      | one that never clears ``request_fresh``     |          | signal low instead, and shows only that nothing  | seen to fail by               |
|      | (which behaves like B) all equal the        |          | but the suppression of a repeated write changed. | ``make proof-c-bad``;         |
|      | released RTL with ``request_fresh`` held at |          | The tag and ``request_fresh`` logic is judged by | ``make held-request-broken``  |
|      | 1, so that proof can't fail.                |          | tests, the checker's assertions and broken       |                               |
|      |                                             |          | copies.                                          |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR23 | A new bridge flop stitched ahead of the     | low      | The bridge's new flops go behind the latch among | ``make checks-c``, the chain  |
|      | lockup latch gives a change from            |          | the ``cfg_clk`` flops, the register file's among | check and the scan shift      |
|      | ``pix_clk`` to ``cfg_clk`` at a flop with   |          | the ``pix_clk`` flops of the same chain.         | simulation on C's netlist     |
|      | no latch.                                   |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR24 | A write, a read and a write carry toggled   | medium   | The kept tag follows every access made, read or  | ``make held-request-broken``, |
|      | tags 1, 0 and 1. A register file that kept  |          | write. Under DR25's fix a copy that keeps only   | the copy that keeps only      |
|      | only write tags takes the second write for  |          | write tags is equal at the ports, so the checker | write tags, caught by the     |
|      | a repeat and does not make it.              |          | asserts on the kept tag itself.                  | checker's assertion on the    |
|      |                                             |          |                                                  | kept tag                      |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR25 | With the planned toggling tag, an access    | high     | A new access takes the complement of the         | ``make held-request-c``, the  |
|      | that a cfg reset withdrew before the pixel  |          | register file's kept tag, which returns to the   | withdrawn and abandoned case; |
|      | side made it, and that the host then        |          | bridge through a two-flop synchronizer with the  | ``make held-request-broken``, |
|      | abandoned, left the bridge's tag toggled    |          | same reset as the other new registers. A held    | the copy with the toggling    |
|      | and the kept tag unchanged. The next new    |          | request issued again keeps its tag.              | tag                           |
|      | access toggled back to the kept tag, and a  |          |                                                  |                               |
|      | new write was acknowledged and not made.    |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR26 | A tag loaded on issue can miss an issue     | medium   | The tag follows the complement of the kept tag   | reasoned, and shown on a      |
|      | that a cfg reset cuts on a clock edge while |          | at every edge with ``request_fresh`` set and no  | delay model of the bridge     |
|      | ``request_fresh`` takes it. The held        |          | request up, so only ``request_fresh`` depends on | outside the repository; no    |
|      | request then goes out again with the kept   |          | ``issue``.                                       | zero-delay test can show it   |
|      | tag, and a held write is acknowledged and   |          |                                                  | (listed)                      |
|      | not made.                                   |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR27 | A's floorplan scripts build only A. With    | high     | The macro placement, floorplan check, grid and   | Runs, floorplan-general (A,   |
|      | D's four 1024x64 macros the macro placement |          | fence take their columns, macro master and fence | B, C and the grade byte for   |
|      | and the floorplan check stop at "Expected 8 |          | from the settings, the macro list and the        | byte, the floorplan check     |
|      | line-buffer macros, found 4", the grid      |          | channel (``MACRO_COLUMNS``, ``MACRO_MASTER``,    | seen to fail). D's floorplan  |
|      | straps only macros of the 512x64's name and |          | ``LOOP_SPAN``). D's fence spans the channel's    | check (``make                 |
|      | leaves the 1024x64's Metal4 supplies        |          | height. A, B, C and the grade rebuild byte for   | check-floorplan-d``) and      |
|      | unconnected, and a loop fence sized on D's  |          | byte with the new scripts.                       | ``signoff run --early`` in    |
|      | 173 um band needs about 4,200 um of width,  |          |                                                  | CI. Sign-off's grid and IR    |
|      | more than the core.                         |          |                                                  | checks on D                   |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR28 | With the line-buffer controller at the      | medium   | First fix: the controller's address registers,   | half-cycle group and loop     |
|      | channel's east end, bank 0's half-cycle     |          | bank requests and mux and the weighting stage's  | stages on D's routed runs at  |
|      | inputs cross about 2.2 mm, about 0.7 mm     |          | write-data registers in a region of their own at | slow (make path-groups-d):    |
|      | more than A's worst path, which projects to |          | the core's middle (d-2). As measured, the middle | half-cycle +0.876, +0.808 and |
|      | about -0.7 ns at slow.                      |          | gained the group nothing and cost the loop 0.39  | +0.991 ns and L2 +0.807,      |
|      |                                             |          | ns, so the fix is amended: the controller's      | +0.417 and +0.826 ns on d-1,  |
|      |                                             |          | place is chosen by the measured slack of the     | d-2 and d-3                   |
|      |                                             |          | half-cycle group and the loop stages together,   |                               |
|      |                                             |          | and the release layout is the one with the       |                               |
|      |                                             |          | larger margin in both. D is released from d-3,   |                               |
|      |                                             |          | with the controller in the loop's region. Below  |                               |
|      |                                             |          | 0.1 ns on a placed run, the grade's rising-edge  |                               |
|      |                                             |          | register set per column is taken, with the read  |                               |
|      |                                             |          | queue's refill shown to hold. Not needed.        |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR29 | The two-cycle read fallback spaced only     | medium   | No access of any kind reaches a bank in the      | Not used. Read capture kept   |
|      | reads. A write that a stall delays can      |          | cycle after a read of it, a read waits while the | +0.806 ns at slow on the      |
|      | reach a bank in the cycle after a read of   |          | weighting stage's next write points at the same  | routed d-3 (+0.442 ns         |
|      | it and change the SRAM's output before the  |          | bank, and an assertion in the RTL checks it. The | placed), so the two-cycle     |
|      | capture.                                    |          | rule stands as the fallback's requirement.       | read is not in D's RTL        |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR30 | An access acknowledged on the first or      | medium   | Every level's bridge keeps a wait after each     | make held-request-slow-host   |
|      | second cfg_clk edge of a pixel reset was    |          | acknowledge: an access that an edge has seen     | (C), -a (A, B and the grade's |
|      | made before the reset. The abort returns    |          | acknowledged is not issued again until an edge   | RTL) and -d, the slow_host    |
|      | the bridge to idle, and a host that still   |          | sees reg_req low (DR31, DR32 and DR36). The      | group with holds of 8 to 40   |
|      | holds reg_req once the quiet count has run  |          | seven-edge host rule stays only for overlapping  | edges, which fails on every   |
|      | out (the ninth edge after the fall) gets    |          | resets (DR38).                                   | bridge without the wait (make |
|      | the access made again on the reset register |          |                                                  | held-request-slow-host-bad);  |
|      | file and acknowledged twice. A write lands  |          |                                                  | make tag-abort-proof-c, with  |
|      | after the reset, and an APPLY sets          |          |                                                  | a host of eight edges;        |
|      | APPLY_REFUSED.                              |          |                                                  | make port-proof-d1            |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR31 | A slow host writes ``APPLY``, acknowledged  | high     | The wait is a register of its own on ``cfg_clk`` | ``make port-proof-d1``, the   |
|      | on the first edge of a pixel reset, and the |          | (a spare flop in D1), cleared at every edge that | register-port proof with both |
|      | bridge waits from the abort on. After the   |          | sees ``reg_req`` low and asynchronously only     | resets free; ``make           |
|      | pixel reset, with ``reg_req`` still high, a |          | while both resets are in force at once.          | held-request-d1``, group      |
|      | 5 ns cfg reset returns the bridge to        |          | ``issue`` requires it clear. After two           | ``wait_cfg_reset``            |
|      | ``IDLE``. The pixel reset had set           |          | overlapping resets a held request is new, and    |                               |
|      | ``request_fresh`` and cleared               |          | the seven-edge host rule stays for that case     |                               |
|      | ``kept_valid``, so the ``APPLY`` is issued  |          | alone.                                           |                               |
|      | as a new access, made on the reset register |          |                                                  |                               |
|      | file and acknowledged a second time.        |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR32 | ``reg_ack`` rises at E2 of a pixel reset. A | high     | The wait is set only at an edge that sees        | ``make held-request-d1``,     |
|      | host on ``cfg_clk`` lowers ``reg_req`` for  |          | ``reg_req`` high and cleared at every edge that  | group ``fast_host``; the      |
|      | E3 and raises its next request for E4. A    |          | sees it low, during the abort too. The           | acknowledge bound of ``make   |
|      | wait entered as the abort meets ``DONE``    |          | register-port proof bounds the acknowledge.      | port-proof-d1`` (17 edges)    |
|      | sees ``reg_req`` high at every edge from    |          |                                                  |                               |
|      | E4, so the bridge and the host wait for     |          |                                                  |                               |
|      | each other for ever. A proof that counts    |          |                                                  |                               |
|      | makings passes the hang.                    |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR33 | The locked access checker reports every     | medium   | D1 carries its own checker patch,                | ``make access-checks-d1`` and |
|      | bridge state code above ``DONE``, so a wait |          | ``d1/access_checks.patch``, applied after C's to | ``make held-request-d1`` with |
|      | kept in a new state code fails every run of |          | a copy of the locked checker. It follows the     | the patched checker, seen to  |
|      | the slow-host group.                        |          | wait and reports an issue while it is set. The   | fail by ``make                |
|      |                                             |          | locked file is not changed.                      | access-checks-d1-bad``        |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR34 | A spare flop breaks D's base flow: a        | medium   | Spares go in after scan stitching. Gates and     | D's base flow to GDS with the |
|      | ``dont_touch`` flop stops the tree builder, |          | ties are ``dont_touch`` and flops are not, with  | spares (layout d-4); ``make   |
|      | the stitcher stops on a clock that passes a |          | every flop input tied low, the clock included.   | checks-d`` on d-4 and ``make  |
|      | tie cell, and the scan checks count a spare |          | The stitcher, the scan checks and the tie repair | checks-d1`` on D1             |
|      | scan flop as one off the chains with its    |          | leave the prefix ``spare_`` out. D1 counts the   |                               |
|      | scan enable not on ``scan_en``.             |          | one spare flop that it stitches.                 |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR35 | The plan said that ``reg_ack`` never rises  | low      | Rule reworded: ``reg_ack`` does not rise from    | bench runs ``reset_race`` and |
|      | during either reset, while an acknowledge   |          | the third ``cfg_clk`` edge of a pixel reset      | ``short_reset``; the          |
|      | on the first two edges of a pixel reset is  |          | until the abort clears, nor while ``cfg_rst_n``  | interface's ``reg_ack`` rule  |
|      | the released behavior. A checker written    |          | is low.                                          | (Register port in revision    |
|      | from that rule flags the bench runs that    |          |                                                  | D1)                           |
|      | produce it.                                 |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR36 | The wait was first set as ``reg_ack`` rose. | high     | The wait is set only at an edge that sees        | Found by ``make               |
|      | A cfg reset in the next cycle clears        |          | ``reg_ack`` and ``reg_req`` high. An acknowledge | held-request-missed-ack-d1``, |
|      | ``reg_ack`` before any ``cfg_clk`` edge     |          | that no edge saw leaves it clear, and the held   | the held-request test's       |
|      | sees it. A host on ``cfg_clk`` that is not  |          | request is answered again as in D. Fixed in D1's | ``missed_ack`` group, which   |
|      | reset with ``cfg_rst_n`` then holds         |          | RTL patch and the interface.                     | covers it                     |
|      | ``reg_req`` for an acknowledge that it      |          |                                                  |                               |
|      | never saw, while the wait, kept through the |          |                                                  |                               |
|      | cfg reset, waits for ``reg_req`` low, so    |          |                                                  |                               |
|      | both hang. D answers the held request again |          |                                                  |                               |
|      | as a repeat.                                |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR37 | A staging gate across two register words    | high     | One gate for each register word, opened by a     | make rtl-proof-d2, whose bad  |
|      | loads the other word with the write's data, |          | staging write to that word's address (D2's RTL   | input gate_two_words fails;   |
|      | since a gated register has no hold          |          | patch).                                          | the write and read-back case  |
|      | multiplexer. A write of entry 2's second    |          |                                                  | of every entry and limit word |
|      | word then overwrites its first.             |          |                                                  | (make write-read-d2)          |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR38 | Both resets together clear the wait, so an  | medium   | None to the design. D1's listed exception, kept  | make port-proof-d2 and the    |
|      | access held through overlapping resets is   |          | in D2 with the seven-edge host rule for that     | overlap_wait group of make    |
|      | made again on the reset register file.      |          | case alone.                                      | held-request-d2               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR39 | Had D1 shipped the state-code fallback of   | low      | None needed. D1 landed in the register form,     | make rtl-proof-d2 against     |
|      | the wait, D2 proved equal to it would keep  |          | which is D2's reference.                         | D1's RTL                      |
|      | a cfg reset during the wait as a fault.     |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR40 | Gating the command registers would take     | medium   | The command address, write data, write enable    | sign-off's crossing check on  |
|      | away the hold multiplexer whose select      |          | and tag keep D1's hold multiplexers.             | D2 (run whole-d2-1)           |
|      | qualifies the cfg_clk to pix_clk crossing.  |          |                                                  |                               |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+
| DR41 | ``pix_in_ready`` follows ``ENABLE`` a cycle | high     | The page runs on while the port takes a pixel:   | make enable-fall at every     |
|      | late. A pixel taken on the edge after a     |          | the input stage's drained state also needs no    | level, which sweeps the pixel |
|      | write that clears ``ENABLE``, with the      |          | push into the skid on that edge. The copy        | from three cycles before to   |
|      | pipeline empty and an APPLY pending, ended  |          | follows once the pixel has left the code lookup. | three after; make             |
|      | the page on that edge, so the copy was made |          |                                                  | enable-fall-bad fails on the  |
|      | as the pixel entered the base stage and it  |          |                                                  | unmended input stage of every |
|      | was coded with the next page's table.       |          |                                                  | level                         |
+------+---------------------------------------------+----------+--------------------------------------------------+-------------------------------+

Notes
-----

* DR6 in numbers. From a pin-edge scan flop (0.33 ns clock to output at slow)
  each SRAM input needs about 0.78 ns of added delay at slow and 0.27 ns at
  fast. Delay cells are only about 2.15 times slower at slow, so a chain sized
  at fast falls about 0.19 ns short at slow. Launching half a period earlier
  removes the conflict.
* DR7 is not closed by building A to B's limits, because those limits came
  after A's netlist freeze.
* DR4 asked that ``reg_ack`` never rise during either reset. With the
  synchronous abort of DR10 this holds from the third ``cfg_clk`` edge of a
  pixel reset. An acknowledge on the first two edges reports a write that the
  pixel side made before the reset and that the reset then clears. The bench
  run ``reset_race`` holds the design to that rule, and the interface states
  the window.
* DR10 cannot be shown in a zero-delay simulation. The bench checks the
  outcome at the ports, and the crossings check holds the netlist to the
  synchronizer structure.

The reviewers also worked through the number ranges (error 9 bits, down error
within 10 bits in half units, distance within 19 bits), the bank split and
addressing, the weights at both line ends, the output skid at full rate, the
tie rule, the four-phase handshake, the lockup latch and reset bypass in
shift, the macro fit and band height, the pin counts per edge, the port
budgets, the one-cycle SRAM read capture and the Metal5 macro grid, and found
them sound.

The 130 MHz grade
-----------------

The reviewer of the grade got the requirements, the plan with its section on
the grade, the grade's limits and the released design's figures and scripts,
and checked mainly the budgets. Figures of ``g130-place-2`` are from the grade's
first placed run, on wires estimated from placement with ideal clocks.

DR15. Recovery into the bank enables is a half-cycle path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst recovery endpoint on A's routed layout is
``u_line_buffer.u_bank_p0_b2.enable_pin``, a falling-edge register that the
synchronized pixel reset clears. The reset leaves ``u_pix_reset_sync.stage2``
on a rising edge and is checked at the next falling edge, so at 7.692 ns the
path loses 0.472 ns and not 0.973 ns. Its +0.756 ns becomes +0.284 ns, not
-0.217 ns, and a reset tree balanced against the full-cycle figure would have
aimed at the wrong endpoints.

The plan now gives half a period to the eight falling-edge enables and a full
period to every other ``RESET_B``, at every corner, and distributes the reset
from the first placed run's figures. On ``g130-place-2`` the enables had +0.617 ns
(``u_pix_reset_sync.stage2`` to ``u_line_buffer.u_bank_p1_b1.enable_pin``)
and the rising-edge registers +1.713 ns. Removal at the fast corner had
+4.229 ns into the enables and +0.309 ns into the rest.

On that run the enables sat at the end of a chain of fourteen repair buffers
from the synchronizer. The flow now takes them off synthesis's buffer tree
before placement repair and gives them a kept buffer beside the tree's root
and a kept tap in each column (g130-place-3: +0.963 ns). On the routed grade
the enables have +0.823 ns at slow and +2.358 ns at fast, and every other
``RESET_B`` +1.064 and +4.847 ns (g130-route-4).

Covered by recovery and removal split by endpoint edge, on ``g130-place-2`` and on
the routed layout at every corner in the grade's sign-off run (Runs,
grade-130).

DR16. The bank-input fallback missed the write address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path into the falling-edge bank registers on A is
``u_line_buffer.write_address[2]`` to ``u_bank_p1_b0.address_pin[2]`` on the
far west bank, +0.489 ns at 8.695 ns and +0.017 ns projected. Each bank's
address is ``bank_write[b] ? write_address : read_address``, launched in the
center and captured on the falling edge 1.2 to 1.6 mm away, and
``bank_write``, ``bank_request`` and the write data make the same crossing.
A fallback that launched only the read address a cycle earlier left this path
where it was.

The fallback now moves every bank input together. The mux and its registers
go forward into one rising-edge register set per column at the strip edge,
with the same reset values, so the long wire gets a full cycle. It is used
only if a placed run shows that the layout can't close the group, and it is
then proved equal to A's RTL from reset and run on the released testbench.
On ``g130-place-2`` the group had +0.791 ns (``write_address[4]`` to bank p0_b0's
``address_pin[4]``) and on the routed grade +0.585 ns (g130-route-4), so the
fallback is not used.

Covered by the half-cycle bank-input group on the grade's placed and routed
runs, and, should the fallback be used, by its proof from reset and the
locked bench.

DR17. IR-drop share
~~~~~~~~~~~~~~~~~~~

The reviewer read the requirement that a hierarchy shares its IR-drop limit
between levels as asking for a smaller share for the block. The
specification gives this block 3% per rail, and the project has one level.
The drop down to the chip's TopMetal2 crossings belongs to the chip's own
budget. No change was made, and the integration notes go on stating the feed
that the block's figure assumes.

Covered by the IR drop of the grade with the chip's stated feed (Runs,
grade-130).

The reviewer's lesser points were taken into the plan. SRAM read capture
projects to +0.190 ns and has no logic to size, so the clock tree sets an
insertion target for the SRAM clock pins. The grade's own design file gives
the bench and the power check the 7.692 ns clock. Utilization in the fixed
outline is reported beside A's, and above about 58% after global placement
its cause is found before routing.

Revision C
----------

The reviewer of the plan's section on revision C had no part in it, got the
requirements and the whole plan with read access to the released bridge,
register file, synchronizers, interface and B's sign-off configuration, and
hunted faults at limits, errors and mode changes. In the cases below E0, E1
and so on are successive rising edges of ``cfg_clk``. The plan and the
RTL patch were fixed as the table says. DR18 is closed in C and stays open in
A, B and the 130 MHz grade, whose host must be reset with ``cfg_rst_n`` or
drop ``reg_req`` while it is low ("Regulus-HT integration notes", Clocks and
resets).

The reviewer also worked these cases through and found them sound:

* a normal access costs no extra cycle, since ``reg_req`` is low on the edge
  where ``DONE`` returns to ``IDLE``,
* a host reset with ``cfg_rst_n`` in ``REQUEST``, ``CONFIRM_FIRST``,
  ``CONFIRM_SECOND`` or ``DONE``, whose next access is new,
* a long pixel reset in mid-access, after which a held request is issued
  again as released,
* ``abort`` can't serve as the pixel-reset set,
* power-up with the clocks stopped, and ``test_mode`` with the raw resets held
  inactive,
* the frozen table, which takes added clock sinks as exceptions.

The changed cones of the plan's first version came to about 55 cells, and
the tag, which also reaches the register file, counts against the goal
again.

DR19. A held request hangs the host
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host writes ``APPLY`` and the bridge issues it at E1, which clears
``request_fresh``. The pixel side makes it. ``cfg_rst_n`` is then low for
5 ns, and the host, which is not on ``cfg_rst_n``, holds ``reg_req`` until
``reg_ack`` as the handshake asks. The first plan left the bridge in ``IDLE``
after the reset with ``request_fresh`` at 0, so it never issued and
``reg_ack`` stayed low. A host that timed out and retried made the ``APPLY``
a second time, because the retry was new. The tag lets the bridge issue the
held request again and the register file take it for a repeat.

DR20. The outcome depended on where the reset fell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_req`` rises at E0 + 2 ns and ``cfg_rst_n`` is low from E0 + 4 to
E0 + 9 ns. The bridge is in reset at E1 and does not issue, so
``request_fresh`` stays 1. It issues at E9 and acknowledges at about E14. The
planned test expected no acknowledge for 50 cycles at every position. The
test now expects every held access to be made once and acknowledged after
the reset, at every position of its sweep.

DR21. Priority and synchronization of the pixel reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pix_rst_n`` is low from E0 + 3 to E0 + 8 ns and the host raises an access at
E1. At E2 the bridge issues while the planned pixel-reset set of
``request_fresh`` is active. If clear wins, ``request_fresh`` is 0, the abort
at E3 withdraws the request, and nothing issues again. The synchronizer's
output also falls asynchronously, so as a synchronous set it would have been
an unsynchronized input to a control flop. It is now the asynchronous reset
of the bridge's new registers.

DR22. A proof that can't fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The intended patch, a clear-wins patch and a patch that never clears
``request_fresh`` all equal the released RTL with ``request_fresh`` held at
1. The proof against the released RTL now holds the register file's repeat
signal low, and the plan says what it shows. Each broken copy of the patch
must fail the held-request test.

DR23. Lockup latch
~~~~~~~~~~~~~~~~~~

The ``cfg_clk`` part of chain 0 lies behind its latch. A new bridge flop put
ahead of the latch would follow the last ``pix_clk`` flop and come before the
latch, so the clock would change at that flop with no latch between.

DR24. The kept tag must follow reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the planned toggling tag a write, a read and a write carry tags 1, 0
and 1. A register file that kept only write tags still holds 1 at the second
write and takes it for a repeat. The kept tag follows every access made.
Under DR25's fix such a register file gives the same result at the ports,
because a read then always carries the complement of the kept write tag, so
only the checker's assertion on the kept tag catches that broken copy.

DR25. The tag after a withdrawn and abandoned access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This was found in the plan while the RTL patch was written. The kept tag is
0 after the last access made. The host raises a write, and the bridge
toggles its tag to 1 and issues it. A cfg reset withdraws the request before
the pixel side has seen it, and the host lowers ``reg_req`` without an
acknowledge and gives the write up. The bridge's tag stays 1 and the kept tag
0. The host's next write is new, the bridge toggles its tag back to 0, and
the register file takes the write for a repeat. It is acknowledged and not
made, with nothing at the port to show it, so the severity is high.

In the patch a new access carries the complement of the register file's
kept tag, which the tag follows while a new access waits (DR26). The kept
tag returns to the bridge as ``xfer_kept`` through the two-flop
synchronizer ``u_kept_sync``, reset by the abort reset synchronizer like the
bridge's other new registers. A held request issued again keeps its tag. Any
new access then differs from the last access made, whatever was withdrawn
before it. The held-request test's withdrawn and abandoned case covers the
fix (``make held-request-c``), and it fails on a broken copy of the patch
with the plan's toggling tag (``make held-request-broken``). As a side
effect, the broken copy whose kept tag follows writes only is equal at the
ports under the fix, and the patched checker's assertion on the kept tag
catches it (DR24).

DR26. A cfg reset on the edge of an issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the review below in the first version of the patch, where the tag
loaded on ``issue && request_fresh``. ``issue`` comes from the bridge's state
and quiet count, which the cfg reset clears asynchronously. A reset that
falls within a fraction of a nanosecond of the issuing edge can let
``request_fresh`` take the issue while ``xfer_tag`` misses it, since the two
registers see ``issue`` through different paths. Neither is cleared by the
cfg reset, so the split lasts. The held request then goes out again with the
old tag, which equals the kept tag of the access before, and a held write or
``APPLY`` is acknowledged and not made. The released bridge has no such
lasting split, because every register that ``issue`` loads is cleared by the
cfg reset.

The tag now follows the complement of the kept tag at every edge with
``request_fresh`` set and ``request`` low, and holds otherwise. At the issuing
edge it already holds the value that it would load, so only
``request_fresh`` depends on ``issue``, and either outcome of the race leaves
a consistent pair. The change costs no cell: the load condition's NOR gate
takes ``request`` in place of the complement of ``issue``. Sign-off's checks
don't judge this race, and a zero-delay simulation can't show it. The
reviewer showed it on a delay model of the bridge outside the repository
(928 of 12,800 cases failed there, none with the fix). The held-request test
and the proofs pass on the changed patch, and the race itself stays a listed
weakness with no test of the project's own.

Review of Revision C
~~~~~~~~~~~~~~~~~~~~

A reviewer who had no part in the plan or the patch got the requirements, the
plan's Revision C section, DR18 to DR24, the interface, the released bridge,
register file and synchronizers, and the patch with DR25's change, and hunted
faults at limits, errors and mode changes. It found:

* DR25 real. On a copy of the patch with the plan's toggling tag it failed
  178 and 168 of 12,960 cases of two abandoned-access sweeps, with the reset
  falling 0.28 to 8.05 ns after the issuing edge. The patch passed them.
* DR26, above, which was fixed.
* A host that changes its command with no ``cfg_clk`` edge seeing ``reg_req``
  low between two accesses can have the new write taken for a repeat in C,
  where B makes it. That host breaks the handshake, and the interface now
  states the rule (Register port across a cfg reset). Low severity, not
  changed in the design.
* A new lint warning on ``pixel_reset_released``, used both as an
  asynchronous reset and as data of the abort synchronizer. The use is
  intended.

It ran about 194,000 cases of its own on C at both pixel-clock periods and
four phases with no failure, and found sound by reasoning the synchronizer's
settling against the quiet count, a pixel reset in the issue cycle, power-up
with the clocks stopped, ``test_mode``, reads against writes and ``APPLY``. It
did not run gate-level or timing simulation, the locked testbench, the
proofs or the ECO.

Derivative D
------------

One reviewer who had no part in the plan got the requirements and the whole
plan, with read access to the released specification, line buffer, bank
wrapper, floorplan, pin and grid scripts, integration notes and the kit's
SRAM views. It worked cases in ordinary operation, at limits and against the
budgets, and found three faults, which the plan fixes as the table says. The
figures are those of D's final layout ``d-2``, on the placed run with ideal
clocks and on the routed layout with the parasitics of its whole sign-off
run ``whole-d-3`` (Runs, d-1). Those of the first pass ``d-1`` are given
where they compare.

DR27. A's scripts assume A's macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With D's four 1024x64 macros, the macro placement stopped with "Expected 8
line-buffer macros, found 4", and the floorplan check did too. The grid
built macro straps only for cells that match the 512x64's name, so the
1024x64's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` were left unconnected.
The loop fence was sized on the band between the strips, which is 173 um
high in D. At a density of 0.40 the loop's 0.29 mm2 of cells then needs
about 4,200 um of width, more than the 3,533 um core, and the fence would
have filled the bands where the bank registers and the west-pin logic must
stand.

The scripts now take the number of columns from the settings
(``MACRO_COLUMNS``) and find the banks by name in the macro list. The grid's
macro pattern follows ``MACRO_MASTER``, and the fence spans the band in A and
the channel's height in D (``LOOP_SPAN``). Before anything of D was judged,
A, B, C and the grade were rebuilt with the new scripts and came out byte
for byte as released. The floorplan check was seen to fail on D with four
columns set and with a pin span of 100 um (Runs, floorplan-general). On
``d-2`` D's fence is 923.5 um wide on the channel's height, with the
controller's region of DR28 inside it.

Covered by that run record, by D's floorplan check (``make
check-floorplan-d``) and ``signoff run --early`` on D's placed layout in CI,
and by sign-off's grid and IR checks on D. Both pass on ``whole-d-3``, with
a static drop of 0.0385% on VDD and 0.0404% on VSS.

DR28. The half-cycle bank inputs need their source at the middle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's first drawing put the line-buffer controller at the channel's
east end, at about x = 2,500 to 2,750 um. Bank 0's address pins lie near
x = 400 um, so its half-cycle wires would be about 2.1 to 2.3 mm long,
against A's worst of 1.48 mm. A's worst path in the group
(``write_address[2]`` to ``u_bank_p1_b0.address_pin[2]``) had +0.489 ns at
about 1.7 ns a mm of wire, so 0.7 mm more gives about -0.7 ns at slow.

The cells that launch the half-cycle bank inputs now have a region of
their own at the core's middle across the band (``CONTROLLER_CLUSTER`` in
``flow/config_d.mk``). They are the controller's address registers, bank
requests and address mux and the weighting stage's write-data registers
(``u_weighting.completed``), 1,300 cells and 17,311 um2. At a density of
0.6 the region is 167.1 um wide and centered on x = 1,776 um. The loop's
region is made after it and leaves its cells out. On ``d-2`` the address
registers stand at x = 1,702 to 1,769 um and the write-data registers at
x = 1,728 to 1,808 um, so the placement that the fix asks for is met.

The group had +1.308 ns on the placed run and +0.808 ns on the routed
layout at slow, against A's +0.489 ns, and its worst path ran to bank 1
(``u_weighting.completed[22]`` to ``u_bank_p1_b1.data_pin[22]``). A
placement without any region had put the controller's registers at
x = 2,510 um, as the finding warned. The first pass ``d-1`` put them in the
loop's region, where they stood at its east edge, and had +0.974 ns placed
and +0.876 ns routed.

As measured, the middle gained the group nothing. The falling-edge
registers that the half-cycle inputs reach spread along the whole 784 um
pin edge of each macro, so the far pins of both columns stand about
1.75 mm from the middle as well, and the estimate of 1.7 ns a mm held for
the wire but not for the distance. The region cost loop stage L2 0.39 ns
(+0.417 ns routed, against +0.807 ns on ``d-1``) and L3 0.32 ns, because
the distance units wrapped round it. The fix is therefore amended as the
plan now states it: the controller's place is chosen by the measured slack
of the half-cycle group and the loop stages together, and the release
layout is the one with the larger margin in both. The fallback threshold
stays.

D is released from ``d-3``, which is ``d-1``'s placement settings rebuilt
from the committed files, with only the grid's TopMetal1 offset changed
(Runs, d-3). Its placement is ``d-1``'s cell for cell. With sign-off's
parasitics at slow:

+-----------------------------------------------+-----------+-----------+-----------+
| Group, setup at slow (ns)                     | ``d-1``   | ``d-2``   | ``d-3``   |
+===============================================+===========+===========+===========+
| Loop stage L1                                 | +1.035    | +0.968    | +1.038    |
+-----------------------------------------------+-----------+-----------+-----------+
| Loop stage L2                                 | +0.807    | +0.417    | +0.826    |
+-----------------------------------------------+-----------+-----------+-----------+
| Loop stage L3                                 | +0.996    | +0.674    | +0.874    |
+-----------------------------------------------+-----------+-----------+-----------+
| SRAM read capture                             | +0.735    | +0.714    | +0.806    |
+-----------------------------------------------+-----------+-----------+-----------+
| Half-cycle bank inputs                        | +0.876    | +0.808    | +0.991    |
+-----------------------------------------------+-----------+-----------+-----------+

The grade's per-column register set, the fallback below 0.1 ns, was not
needed.

Covered by the half-cycle bank-input group and the loop stages on D's
placed and routed runs (``make path-groups-d``).

DR29. The two-cycle read must keep writes out too
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Line ``n`` of 2,048 pixels runs left to right. Pixel 2,045 enters the loop
at cycle S, its write of x = 2,044 (bank 1 of P0) comes at S + 5, and line
``n + 1``'s read of x = 2,044 issues at S + 6. ``drop_out_ready`` falls for
one cycle, so the write of x = 2,045, in the same bank, comes at S + 9. A
rule that only spaces reads lets the read of x = 2,043 issue at S + 8. The
SRAM then sees the read at S + 9 and the write at S + 10, before the read's
capture at S + 11, and timing under the two-cycle exception no longer
checks that.

The fallback's rule is now that no access of any kind reaches a bank in the
cycle after a read of it, that a read waits while the weighting stage's
next write points at the same bank, and that an assertion in the RTL checks
it. Throughput holds, because a popped queue entry is refilled in 7 cycles,
within the 9 that the queue's three credits cover.

The fallback is not used. Read capture kept +0.442 ns on the placed run and
+0.806 ns on the routed release layout ``d-3`` at slow, so D's RTL reads in one cycle and
has no two-cycle exception. The rule stands as the requirement on the
fallback, should a later change of D need it.

The reviewer also worked these through and found them sound:

* the bank mapping (``b = x[10]``, address ``x[9:0]``) for reads, writes,
  the prefetch, tail forwarding, serpentine lines, the page start and the
  collision of a read and a write at a line turn, at every line length from
  1 to 2,048,
* the west pins, whose 89 signals need about 74 um at A's spacing where the
  band leaves about 133 um,
* the grid straps over the taller macros,
* read capture hold at fast,
* the fallback's throughput.

Its lesser points were taken into the plan. The outline at 4:1 comes to
about 3,553 x 888 um, with a band of 193 um and a channel of 1,964 um. The
access time at the tree's clock edge is about 7.33 ns. The SRAM clock lead
costs the falling-edge registers to the SRAM what it gains (about +1.17 ns
left) and adds the same to hold at the SRAM inputs. D's bank-boundary test
includes a line of 1,027 pixels, the length at which a line-turn write
reaches bank 1 while the reads stay in bank 0.

Register port after a pixel reset
---------------------------------

The proof that settled the bridge's tag across a pixel-reset abort in C and
D (release 1.5) found one fault that no review had named.

DR30. A slow host after a pixel reset gets its access made twice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proof of C's register port across a pixel-reset abort (Verification,
The tag across a pixel-reset abort) held, on a bridge without the wait, only
for a host that lowers ``reg_req`` by the seventh ``cfg_clk`` edge, counted
from the first edge that sees ``reg_ack`` high. With eight edges it failed. An access acknowledged on the first or second edge of
a pixel reset was made before the reset. The abort then sends the bridge
from DONE back to IDLE and forgets the acknowledge, as the plan asks, and
once the quiet count has run out, on the ninth edge after the fall at the
earliest, a ``reg_req`` that is still high is issued as a new access. It is
made on the reset register file and acknowledged a second time, so a write
lands after the reset and an ``APPLY`` sets ``APPLY_REFUSED``. The
interface gives the host no time limit for lowering ``reg_req``.

The released bridge of A, B and the grade had the same state machine, and
so did D's. Every level now carries the wait that revision D1 first added
for D (DR31, DR32 and DR36 below) in its bridge, so a held request that an
edge has seen acknowledged is not issued again until an edge sees
``reg_req`` low. The seven-edge host rule stays only for a request held
through overlapping resets (DR38).

Covered by the held-request test's ``slow_host`` group, which holds
``reg_req`` for 8 to 40 edges after an acknowledge on edge 1 or 2 of a pixel
reset, for a write, a read and an ``APPLY``, on A's RTL (``make
held-request-slow-host-a``, which is B's and the grade's RTL too), C's
(``make held-request-slow-host``), D's (``make held-request-slow-host-d``)
and D1's and D2's (``make held-request-d1``, ``make held-request-d2``).
``make held-request-slow-host-bad`` shows the group failing on the bridges
of A, C and D without the wait. ``make tag-abort-proof-c`` proves C's register
port with a host that lowers ``reg_req`` by the seventh and by the eighth
edge (``make tag-abort-proof-d`` by the seventh, on D's equal copies), and ``make
tag-abort-proof-c-bad`` shows the eighth-edge proof failing on C's bridge
without the wait. ``make port-proof-d1`` proves the port with no host bound.

Revision D1
-----------

One reviewer who had no part in the plan got the requirements and the
whole plan, with read access to the released bridge and register file, C's
patch, the interface, this table and the locked access checker. It worked
cases in ordinary operation, across pixel and cfg resets and their
overlaps, and against the metal-only rule and the budgets, and found five
faults, DR31 to DR35. The plan's wait was fixed as the table says. DR36 was
then found in verification of D1's first patch. E0, E1 and so on are
successive rising edges of ``cfg_clk``, as in the review of revision C.

DR31. A cfg reset during the wait
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slow host, not on ``cfg_rst_n``, writes ``APPLY``. ``pix_rst_n`` falls
3 ns after E0 and ``reg_ack`` rises at E1, so the write was made before the
reset. At E3 the abort arrives and the bridge starts to wait. The pixel
reset ends with ``reg_req`` still high, and a 5 ns cfg reset then returns
the state to ``IDLE``. The pixel reset had set ``request_fresh`` and
cleared ``kept_valid``, so about nine edges later the held ``APPLY`` is
issued as a new access, made on the reset register file, where it sets
``APPLY_REFUSED``, and acknowledged again. A cfg reset that overlaps the
pixel reset in ``DONE`` fails the same way, and so does a wait kept by
``DONE`` ignoring the abort.

The wait is therefore a register of its own, ``u_reg_bridge.ack_wait`` on
``cfg_clk``, which either reset alone leaves as it is. It is cleared
asynchronously only while the bridge's synchronized cfg reset and the abort
reset synchronizer's output are low at once, as at power-up, and ``issue``
requires it clear. After two overlapping resets a held request is a new
access and is made on the reset register file, so D1 keeps the seven-edge
host rule for that case alone (Regulus-HT interface, Register port in
revision D1).

Covered by ``make port-proof-d1``, which proves the register port with both
resets free and the host bound only by the handshake, and by the
``wait_cfg_reset`` group of ``make held-request-d1``, which fails on D
(``make held-request-slow-host-d``). Copies of D1's RTL whose wait either
reset clears alone fail the proof (``make port-proof-d1-bad``).

DR32. A fast host across the abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_ack`` rises at E2 of a pixel reset. A host on ``cfg_clk`` lowers
``reg_req`` for E3 and raises its next request for E4, as the handshake
allows. With the wait entered as the abort meets ``DONE``, every edge from
E4 sees ``reg_req`` high, so the bridge waits for a low that never comes
and the host for an acknowledge that never comes. The proof of the port
counted makings, so the hang passed it, and neither the locked bench's host
nor the slow-host group behaves this way.

The wait is set only at an edge that sees ``reg_req`` high and is cleared
at every edge that sees it low, during the abort too. The host's next
request is then made and acknowledged once the pixel reset and the abort
have ended. The register-port proof also bounds the acknowledge: an edge
must see ``reg_ack`` for a held request by the 17th ``cfg_clk`` edge after
the later of its first edge and the last rise of a reset pin.

Covered by the ``fast_host`` group of ``make held-request-d1`` and by the
acknowledge bound of ``make port-proof-d1``. A copy whose wait is set when
the abort meets ``DONE``, whatever ``reg_req`` does, fails that bound, and
so does D1 with a bound of 16 edges (``make port-proof-d1-bad``).

DR33. The locked access checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked access checker reports any bridge state code above ``DONE``. A
wait kept in a spare state code would fail every run of the slow-host group
under it. D1 keeps the wait in a register of its own and D's state codes,
and still needs a checker that knows the wait. Its patch,
``d1/access_checks.patch``, is applied after C's to a copy of the locked
checker, as C's is. It compares the bridge's wait with the one that the
port's signals call for, and reports an issue while the wait is set, a held
access issued again after ``reg_ack`` rose, and an acknowledge on an edge
that DR35's rule forbids. The locked file is not changed.

Covered by ``make access-checks-d1``, the locked bench's runs with D1's
checker at both pixel-clock periods, and by ``make held-request-d1``.
``make access-checks-d1-bad`` shows each new report on a broken copy of
D1's RTL.

DR34. Spare flops in D's base flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``dont_touch`` flop stops the clock tree builder. Spares inserted before
scan stitching stop the stitcher on a clock that passes a tie cell.
Inserted after it, the scan checks count each spare scan flop as one off
the chains whose scan enable is not on ``scan_en``.

The spares of ``d-4`` go in after stitching. Gates and ties are
``dont_touch`` and the flops are not, and every flop input is tied low, its
clock and reset included, so a spare flop is no sink of the tree. The
stitcher, the scan checks, the clock report and the tie repair leave the
prefix ``spare_`` out (``SPARE_PREFIX``). Without that, both scan checks
failed on ``d-4`` with 4,475 of 4,510 scan flops on the chains (Runs, d-4).
D1's checks count again the one spare flop that its ECO stitches.

Covered by D's base flow to GDS with the spares (layout ``d-4``), by
``make checks-d`` on ``d-4``, whose chains hold D's 1,119, 1,119, 1,119 and
1,118 flops, and by ``make checks-d1`` on D1.

DR35. reg_ack during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's port rule for D1 said that ``reg_ack`` never rises during either
reset. An acknowledge on the first or second ``cfg_clk`` edge of a pixel
reset is the released behavior, which the bench runs ``reset_race`` and
``short_reset`` produce, and a checker written from that rule would flag
them. The rule now reads as the note on DR4 does: ``reg_ack``
does not rise from the third edge of a pixel reset until the abort clears,
nor while ``cfg_rst_n`` is low. The interface states it in these words for
every level (Wait after an acknowledge), and D1's checker and the
register-port proof hold the design to it.

Covered by the bench runs ``reset_race`` and ``short_reset``.

DR36. An acknowledge that no edge saw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of D1's patch set the wait as ``reg_ack`` rose, in state
``CONFIRM_SECOND`` without abort, as the plan worded it. A cfg reset in the
cycle after ``reg_ack`` rises clears ``reg_ack`` before any ``cfg_clk``
edge sees it. A host on ``cfg_clk`` that is not reset with ``cfg_rst_n``
never sees the acknowledge and keeps ``reg_req`` high, while the wait, which
the cfg reset leaves set, waits for ``reg_req`` low. Host and bridge hang.
D answers the same held request again, and the register file takes it for
a repeat. The held-request test's new ``missed_ack`` group found it (``make
held-request-missed-ack-d1``), and the register-port proof's bound on the
acknowledge failed on it too (``make port-proof-d1``, whose bad input
``wait_on_rise`` keeps that form).

The wait is now set only at an edge that sees ``reg_ack`` (``ack_out``) and
``reg_req`` high, the first edge at which a host on ``cfg_clk`` can have
seen the acknowledge. An acknowledge that a cfg reset takes back before
then leaves the wait clear, and the held request is answered as in D. A
normal access now sets the wait while ``reg_ack`` is high and clears it on
the edge that lowers ``reg_ack``, so it still costs no cycle. The fix is in
D1's RTL patch and the interface, and the register-port proof's first check
starts from an edge that saw ``reg_ack``. A copy that sets the wait as
``reg_ack`` rises fails the acknowledge bound (``make port-proof-d1-bad``).

Covered by the held-request test's ``missed_ack`` group (``make
held-request-missed-ack-d1``).

The reviewer also worked these through and found them sound:

* the netlist keeps the bridge's three state flops in binary, so codes 5
  to 7 are free,
* the abort arrives on the third edge of a pixel reset, so an acknowledge
  on E1 or E2 means that the access was made before the reset,
* ``request`` is low during the wait, so the tag can move, and the next new
  access takes the complement of the kept tag,
* an access cut short before its acknowledge is still issued again,
* a normal access costs no cycle,
* ``cfg_clk`` setup has about 7 ns of slack, and a new hold path from
  ``reg_req`` can be mended with a spare delay cell,
* spares at 1% add about 0.2 points of utilization inside D's locked die
  area, and only leakage to the IR analysis,
* the frozen check's placement and clock-tree items fit a metal-only change,
* antenna repair by layer change, and the layer comparison and the two
  equivalence proofs in kind.

Its point that the changed nets are local held for every net but
``reg_req``'s, which runs from the west pin on Metal4 and Metal5. That net
gains a load, is routed again whole, and changes both layers (Regulus-HT
plan and specification, Revision D1).
