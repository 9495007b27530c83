mutants: the five survivors of sign-off's mutant check
======================================================

The whole sign-off run ``check-1`` (RTL of commit 3fe500e, bench of commit
3e3f7b8, vectors of commit c2f4669) passed with five mutants of sign-off's
default draw surviving: 22 and 29 of the draw over all modules, and 94, 95 and
109 of the draw over control logic. The verification notes argued each one
unobservable, but no run had confirmed it. We ran each of them. Three showed a
gap in the bench or the interface, and the bench now catches them. The other
two were proved unobservable from reset. The RTL is unchanged.

+---------+-----------------------------------------+-----------+---------------------------------------------+--------------------------+
| Mutant  | Change                                  | Before    | Added                                       | After                    |
+=========+=========================================+===========+=============================================+==========================+
| 22      | ``u_input_stage.skid_count`` never      | survived  | cold start of ``reset_pix``: a 3 ns pixel   | caught by ``reset_pix``  |
|         | reset                                   |           | reset with ``pix_clk`` stopped              |                          |
+---------+-----------------------------------------+-----------+---------------------------------------------+--------------------------+
| 29      | ``u_regs.ack`` stuck at 0 in ``!ack``   | survived  | 24 rounds of ``APPLY`` against a ``sof``    | caught by ``apply``      |
|         | of ``start``                            |           | pixel at the end of ``apply``               |                          |
+---------+-----------------------------------------+-----------+---------------------------------------------+--------------------------+
| 94      | ``u_line_buffer.u_bank_p0_b1.``         | survived  | proof of the bank against its changed twin  | survived, proved         |
|         | ``enable_pin`` never reset              |           | (``make mutant-94``)                        | unobservable             |
+---------+-----------------------------------------+-----------+---------------------------------------------+--------------------------+
| 95      | ``u_pix_reset_sync.stage1`` never reset | survived  | a pixel reset with ``pix_clk`` stopped, and | caught by ``reset_pix``  |
|         |                                         |           | the edge at which ``ENABLE`` reaches        |                          |
|         |                                         |           | ``pix_in_ready``, in ``reset_pix``          |                          |
+---------+-----------------------------------------+-----------+---------------------------------------------+--------------------------+
| 109     | ``!select_phase`` stuck at 1 in         | survived  | proof of the input stage and the select     | survived, proved         |
|         | ``loop_start``                          |           | from reset (``make mutant-109``)            | unobservable             |
+---------+-----------------------------------------+-----------+---------------------------------------------+--------------------------+

Sign-off's function checks before and after, with the default draw (no
``--seed``), so the same mutants were drawn. ``so-function`` ran
``signoff run signoff/regulus_ht.toml --only lock,design,bench,coverage,mutants
-j 4`` on commit 86255ee with the bench, vectors and generator of this change,
before they were committed.

+----------------------+------------------------------------+------------------------------------+
| Check                | ``check-1``                        | ``so-function``                    |
+======================+====================================+====================================+
| bench                | 10 of 10 runs, 1.5 s of simulation | 10 of 10 runs, 2.3 s of simulation |
+----------------------+------------------------------------+------------------------------------+
| coverage             | 100% of 495 lines, 100% of 219     | 100% of 495 lines, 100% of 219     |
|                      | branches                           | branches                           |
+----------------------+------------------------------------+------------------------------------+
| mutants, all modules | 28 of 30 caught (93.3%)            | 30 of 30 caught (100%)             |
+----------------------+------------------------------------+------------------------------------+
| mutants, control     | 17 of 20 caught (85%)              | 18 of 20 caught (90%)              |
+----------------------+------------------------------------+------------------------------------+

From the report of ``so-function``::

   PASS  mutants      2 of 2 items passed, 215 s
           note: survivor 94 (control): rtl/rht_sram_bank.sv:37: u_line_buffer.u_bank_p0_b1.enable_pin is never reset
           note: survivor 109 (control): rtl/rht_select.sv:70: '!select_phase' stuck at 1 in 'base_valid && !square_phase && !select_phase', in the logic of u_input_stage.loop_start

and from its ``mutants/mutants.csv``::

   22,all,caught,test=reset_pix,rtl/rht_input_stage.sv:97: u_input_stage.skid_count is never reset
   29,all,caught,test=apply,"rtl/rht_regs.sv:60: u_regs.ack stuck at 0 in '!ack', in the logic of u_regs.start"
   95,control,caught,test=reset_pix,rtl/rht_reset_sync.sv:12: u_pix_reset_sync.stage1 is never reset

Because the bench changed, sign-off's gate-level simulation was also run
(``so-gatesim``, ``--only gatesim -j 4``, the synthesized netlist of
``build/synth`` and the final netlist of ``build/flow``): all 10 runs pass on
both netlists from three random starts and from all ones, in 176 s.

Mutant 22: the input skid count
-------------------------------

Without its clear the count keeps stepping during a pixel reset, and the skid
empties by one at each ``pix_clk`` edge, since the rest of the input stage is
held. The synchronizer gives two edges after ``pix_rst_n`` rises, which empty
a skid of two, the most it holds in operation. A count of 3 is reached only at
power-up, and then a pixel reset with no clock edge leaves one pixel of reset
data in the skid. Its code comes out before the block is enabled. The
interface said that the resets assert asynchronously, but every run held its
reset over many clock edges.

The interface now states that a reset takes effect with no clock edge and that
a clock may be stopped during its reset. ``reset_pix`` starts cold:
``pix_clk`` is stopped, ``pix_rst_n`` is low for 3 ns, and the clock starts
25 ns later. The bench's checks start after the synchronizer's two edges,
because a simulator clears a flop whose clear powers up low only at its first
clock edge. Sign-off starts its mutant runs from all ones
(``+verilator+rand+reset+1``), so the mutant's count starts at 3::

   ERROR at 92.3 ns: drop_out_valid high after a pixel reset before the block was enabled
   ERROR at 92.3 ns: code 0: got 000 sof 0 eol 0 sol 1, expected fff sof 1 eol 1 sol 1

From a start of zeros the mutant passes, because its count then starts empty.
The catch rests on the start that sign-off uses.

Two earlier attempts to prove the mutant from reset with the equivalence
checker, on the wrapper of mutant 109, were run by hand. The first found a
difference at ``copy_now`` in frame 20, where the synchronizer's release and a
clock edge fall on the same tick and the checker let the edge count for some
registers. With ``race: hold`` the second gave no answer after 613 s.

Mutant 29: an access made again
-------------------------------

With ``!ack`` stuck at 1 the register file starts the access again every
second ``pix_clk`` cycle while the synchronized request is high, a few times
before ``reg_ack``. Writes of one value and reads repeat unseen, but an
``APPLY`` does not. When a ``sof`` pixel waits at the input, the copy is made
between two repeats, and the next repeat starts a second apply. The page then
runs on the new table while ``APPLY_PENDING`` stays set, staging writes are
locked, and the next ``sof`` pixel waits for an empty pipeline. The interface
said that every access is idempotent, which is not so.

The interface now states that each access is made exactly once, and its table
of requests that meet gives the outcome of an ``APPLY`` that meets a ``sof``
pixel: the page takes the old table and the apply waits, or the page takes the
new table and the apply is done. The ``apply`` run ends with 24 rounds on pages
of one pixel, in which entry 0 and entry 1 take turns as the only enabled
entry, so a page's code shows its table. Each round writes ``APPLY`` and offers
a ``sof`` pixel 0 to 23 ``pix_clk`` cycles after ``reg_req`` rises, reads
``STATUS``, and then sends a second ``sof`` pixel, which must take the new
table and leave no apply. The design gives::

   apply race: 21 pages took the new table at once, 3 waited for the next sof

The mutant fails from the fourth round on::

   ERROR at 302773.1 ns: apply race 3: code 1b6 with APPLY_PENDING 1, the old table gives e49, the new 1b6

Mutant 95: the pixel domain leaves reset one edge early
-------------------------------------------------------

Without its clear, ``stage1`` loads 1 at every edge, so after a pixel reset the
pixel domain leaves reset on the first ``pix_clk`` edge instead of the second.
Nothing in that domain moves until an access arrives, and with ``pix_clk``
running the bridge makes the next access at least seven ``cfg_clk`` cycles
after the reset ends, so no run could see the early edge. With ``pix_clk``
stopped, which the interface now allows, the bridge holds a write while the
pixel domain waits for its clock, and the early edge shows at
``pix_in_ready``.

The interface now gives the edge on which the pixel domain leaves reset and the
edge on which a held write of ``ENABLE`` raises ``pix_in_ready`` (the seventh).
``reset_pix`` ends with a 3 ns pixel reset taken with ``pix_clk`` stopped,
writes ``ENABLE``, waits 40 ``cfg_clk`` cycles, starts the clock and counts the
edges::

   ERROR at 167100.0 ns: pix_in_ready rose on rising edge 6 of pix_clk after the pixel reset, expected 7

Mutant 94: a bank's enable pin
------------------------------

Without its clear, ``enable_pin`` keeps its value from the fall of the reset to
the next falling ``pix_clk`` edge, so ``A_MEN`` can stay high for up to half a
period into a pixel reset. The bank's clock gate closes at once, because the
line buffer's ``bank_request`` is cleared and the gate's latch is open while
``pix_clk`` is low, so no ``A_CLK`` edge comes before ``enable_pin`` follows.
The kit's model of the macro acts only at a rising ``A_CLK``, and its setup and
hold checks on ``A_MEN`` are taken at that edge. Sign-off's rule for a RAM's
idle pins fits this mutant, but its analysis did not decide it.

The equivalence checker compared the line buffer with its mutant from reset,
with a stand-in for the macro and the array left as a box. It gave no answer
in two runs (173 s, and 158 s with unset registers chosen after reset): the
mutant's ``enable_pin`` differs from the RTL's in its clear, and the checker
found no relation between the registers that covers it. Those wrappers were not
kept.

The model checker (SymbiYosys, ABC's PDR engine, unbounded) then proved the
bank. ``tests/mutants/rht_bank_miter.sv`` holds ``rht_sram_bank`` and its twin
from the patched copy, each with the stand-in ``rht_sram_standin.sv``, behind
the pixel reset synchronizer and a request and write register that reset to
zero, as ``bank_request`` and ``bank_write`` do. The stand-in keeps what the
macro samples at each rising ``A_CLK`` while ``A_MEN`` is high. Every solver
step is a quarter of a clock period, so the reset can also fall and rise
between edges. The reset is held over the first two periods and is free after
them, and ``scan_en`` and ``test_mode`` are 0. After those two periods the
miter asserts at every step that both stand-ins have sampled the same accesses
(a bit that toggles at each enabled edge, and the write, read, address, data
and mask of the last one) and that the SRAM and capture clocks of both banks
are equal. Read data is not compared, since equal accesses to equal contents
give equal data. A cover reaches the case that the mutant changes, a reset with
the mutant's ``enable_pin`` high and the RTL's low::

   summary: engine_0 (abc pdr) returned PASS
   summary:   reached cover statement rht_bank_miter._witness_.check_225 at rht_bank_miter.sv:103.5-103.89 step 14

The proof took 4 s and the cover under 1 s. The miter fails on a twin whose
``read_pending`` has no reset either (``tests/mutants/bank_read_pending.patch``),
at the capture clock::

   summary: engine_0 (abc pdr) returned FAIL
   summary:   failed assertion rht_bank_miter._witness_.check_219 at rht_bank_miter.sv:96.7-96.61 step 17

Mutant 109: the ``!select_phase`` term of ``loop_start``
---------------------------------------------------------

The term is redundant. A base sum is loaded only while the select is not in L2
(``base_load`` waits for ``!square_busy``), and ``base_valid`` rises the cycle
after the load, so it is low whenever a pixel is in L3 and ``loop_start``
cannot rise then with or without the term.

The equivalence checker proved it from reset on
``tests/mutants/rht_loop_front.sv``, which holds the pixel reset synchronizer,
the input stage and the select as the top level connects them, with every
other input free (139 outputs and 302 registers a side, ``pix_rst_n`` held for
two ticks and free after them, ``scan_en`` and ``test_mode`` at 0). As in the
retiming proof it ran both ways, each side read once by each reader, in 8.3 s
and 8.1 s on four threads::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; the run starts from a reset, 2 ticks of pix_clk: pix_rst_n=0; ...

The same job on a copy that also lets ``base_load`` ignore ``square_busy``
(``tests/mutants/loop_start_in_l3.patch``) fails as it should::

   "why":"the designs differ at corrected[1] in frame 16; suspect cell _16202_ ($_AND_)"

A first run of the whole design against the mutant, with both clocks, gave no
answer after 11 min 53 s, with 480 registers of the golden left unknown, and
was replaced by the smaller wrapper. The select
checks of the retiming proof's quiet period hold on this mutant's copy
(``workload`` and ``apply`` pass with them).

Mutant 14 of run release-9: the line buffer's write count
----------------------------------------------------------

Run ``release-9`` (RTL with the mends of DR30 and DR41) drew a new mutant
over all modules for A, B and the grade, and it survived the bench: 14,
``u_line_buffer.line_writes`` never reset (Open items, Mutant figures). The
count feeds only ``written``, and ``written`` only ``read_issue``, which also
needs ``armed``. A pixel reset clears ``armed`` and ``line_lead``, and only a
page start sets ``armed`` again, in the same edge that clears the count. The
count that the reset leaves is therefore never read.

``tests/mutants/14.patch`` writes the mutant as sign-off's draw leaves it:
the count keeps its next state, in a process of its own with no reset. The
model checker (SymbiYosys, ABC's PDR engine, unbounded) proves
``tests/mutants/rht_line_miter.sv``, which holds the line buffer and its
twin (the patched file with its module renamed) behind the pixel reset
synchronizer, with the macro's stand-in in each bank and every other input
free, ``line_length`` included, at every step. The environment is the bank
miter's: quarter-period steps, the reset held over the first two periods and
free after them, ``scan_en`` and ``test_mode`` at 0. After those two periods
it asserts at every step that both copies issue the same reads and drive the
same read bank, read and write addresses, bank requests and writes, last
transport stage and queue pointers, and the same ``queue_valid``. The data
registers are not compared and drop out of the solver's cone: they are the
same RTL in both, loaded by these controls from the shared inputs and from
banks that see the same accesses. Two covers reach a count that differs out
of reset and a read issued while the writes are still on the line before,
where ``written`` reads the count (``make mutant-14`` on the RTL of commit
55d7b4b)::

   build/mutants/14, prove: PASS after 24 s
   summary: engine_0 (abc pdr) returned PASS
   build/mutants/14, cover: PASS after 2 s
   summary:   reached cover statement rht_line_miter._witness_.check_2129 at rht_line_miter.sv:119.5-119.89 step 11
   summary:   reached cover statement rht_line_miter._witness_.check_2135 at rht_line_miter.sv:120.5-120.85 step 15

The miter fails on a twin whose count is also kept over a page start
(``tests/mutants/14_page_count.patch``), in ``make broken-copies``::

   build/mutants/14_page_count, prove: FAIL after 3 s
   summary:   failed assertion rht_line_miter._witness_.check_2094 at rht_line_miter.sv:101.7-101.57 step 19

The equivalence checker was tried first on the same pair, on the line buffer
alone and in a wrapper behind the reset synchronizer, from reset with two ticks of the reset, the macros at their pins and
``scan_en`` and ``test_mode`` at 0. On the RTL against itself it proved the
line buffer equal. Against the mutant it reported a difference, with a
witness that it marks as incomplete::

   "why":"the designs differ at u_line_buffer.u_bank_p0_b0.u_sram.A_ADDR[8] in frame 11; suspect cell u_line_buffer.line_writes_reg[0] ($_DFFE_PP_)"

The witness's internal values change without a cause in the RTL (``armed``
falls with the reset high), and a replay of its inputs in the simulator, on
both copies with the stand-in, gave equal ``A_ADDR`` and ``A_MEN`` at that
bank in every frame (the replay bench was not kept). The cause of that report
was not found. The wrapper and the jobs were not kept.

Reproducing
-----------

* ``make mutant-proofs`` runs the proofs of 14, 94 and 109 (about 50 s).
* ``make broken-copies`` runs our own checks on copies that break them and
  passes only if each check fails (about 6 s).
* The bench changes are in ``tb/regulus_ht_tb.sv`` and ``model/gen_cases.py``,
  and ``tests/cases`` was written again by the generator.

What was not checked
--------------------

* Mutant 22 is caught from a start of all ones. From zeros it passes, and a
  random start shows it only when its count happens to start at 3.
* A pixel reset shorter than three ``cfg_clk`` cycles during an access, which
  the interface now describes, is not run by the bench.
* The proofs of 14, 94 and 109 hold ``scan_en`` and ``test_mode`` at 0 and
  cover the functional mode only.
* The proof of 14 compares the line buffer's controls and not its data
  registers, on the argument above that these follow the controls alike in
  both copies. It is not run on B's or the grade's netlists, which share
  A's RTL, and the equivalence checker's report on the same mutant stays
  unexplained.
* The proof of 109 replaces the rest of the design by free inputs, which allows
  more than the design can do, so its pass covers the top level. The proof of
  94 takes the bank's request and write from free inputs behind registers that
  reset to zero, which is what the line buffer gives.
