Verification
============

The top-level testbench (``tb/regulus_ht_tb.sv``) drives the ports of
``regulus_ht`` from command files and checks every drop code and its flags
against vectors that the reference model writes (``model/gen_cases.py`` into
``tests/cases/``). The model follows the specification bit for bit, and
``model/test_model.py`` holds it to the worked example and to hand-computed
rounding, clamp, tie and apply cases. The bench was written from the
specification, not from the RTL.

Runs
----

Each run is one entry of the bench's ``plusargs`` in ``design.json`` and
``design_130.json``. All twelve take about two and a half seconds together in
Verilator. The bench sets its own time unit and precision (1 ns and 1 ps),
because its stimulus is placed to fractions of a nanosecond. It places every
reset change clear of both edges of both clocks (Stimulus timing, below), and
it fails a run in which a reset changes in the same time step as a rising
clock edge.

+-----------------------+--------------------------------------------------------------+-------------------+
| Run                   | What it drives and checks                                    | Review cases      |
+=======================+==============================================================+===================+
| ``workload``          | four full 2,048-pixel lines and a page start, input always   |                   |
|                       | valid and output always ready; prints                        |                   |
|                       | ``FIGURE cycles_per_pixel`` (3.000)                          |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``stalls`` (2 seeds)  | random back-pressure on both streams, lines of 1, 2, 3, 5,   |                   |
|                       | 37, 600 and 2,048 pixels, odd and even line counts, a        |                   |
|                       | ``sof`` in mid-line                                          |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``reset_pix``         | a cold start, whose 3 ns pixel reset comes with ``pix_clk``  | DR3               |
|                       | stopped; a pixel reset in mid-line, one with a held ``sof``  |                   |
|                       | pixel and the output stalled, one idle; an access in the     |                   |
|                       | first cycle after each; dropping until ``sof``; a pixel      |                   |
|                       | reset with ``pix_clk`` stopped, after which a held write of  |                   |
|                       | ``ENABLE`` must raise ``pix_in_ready`` on the seventh edge   |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``reset_cfg``         | cfg resets in mid-traffic and mid-access; halftoning goes on |                   |
|                       | unchanged; an access in the first cycle after each           |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``regs``              | every register, reset values, write-one-to-clear bits,       | DR5               |
|                       | ``N_COMB``, entries above ``N_COMB``, every refused apply    |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``pages``             | back-to-back pages with odd and even line counts and extreme | DR1               |
|                       | errors, a ``sof`` in mid-line                                |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``apply``             | table and line length (2,048 to 1 and back) changed between  | DR2, DR11, DR12   |
|                       | back-to-back pages, the staging lock, an apply while         |                   |
|                       | disabled after a job, dropping after a new enable; 24 rounds |                   |
|                       | of ``APPLY`` against a ``sof`` pixel offered 0 to 23 cycles  |                   |
|                       | after ``reg_req``, in which a page on the new table must     |                   |
|                       | leave no apply pending                                       |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``reset_race``        | a pixel reset of 97.1 ns swept in 1 ns steps over 240        | DR4, DR10, DR13   |
|                       | register writes, each 0.25 ns off the ``cfg_clk`` edges;     |                   |
|                       | ``reg_ack`` may rise only on the first two ``cfg_clk`` edges |                   |
|                       | of the reset, and the write must be made again whenever it   |                   |
|                       | was not acknowledged before the reset                        |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``flags``             | input flags against the count, ``FLAG_ERROR``                |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``short_reset``       | pixel resets of 20, 40 and 60 ns (one to three ``cfg_clk``   | DR4, DR10, DR14   |
|                       | cycles) and of 5 ns, under one ``pix_clk`` cycle, each swept |                   |
|                       | in 7 ns steps from 42 ns before to 260 ns after the request  |                   |
|                       | of a write, a read and an ``APPLY`` (44 positions, 528       |                   |
|                       | accesses); the next access comes on the first ``cfg_clk``    |                   |
|                       | edge after the reset and the access have ended, and each     |                   |
|                       | outcome must match the interface's table for the edge on     |                   |
|                       | which ``reg_ack`` rose                                       |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``reset_cfg`` with    | every cfg reset at the interface's 5 ns minimum. First, with |                   |
| ``+cfg_pulse_ns=5``   | no pixel traffic, 35 writes each cut by a cfg reset that     |                   |
|                       | falls 0.5 to 238.5 ns after the request in 7 ns steps, so    |                   |
|                       | over the whole access; then the command files of             |                   |
|                       | ``reset_cfg``, whose 12 cut writes and cfg reset come in     |                   |
|                       | mid-traffic. An access follows in the first ``cfg_clk``      |                   |
|                       | cycle after each reset. A cut write must read back whole,    |                   |
|                       | new or old, and old only if it was not acknowledged before   |                   |
|                       | the reset                                                    |                   |
+-----------------------+--------------------------------------------------------------+-------------------+

Every run also checks the stream rules (``drop_out_valid`` held with stable
data until taken, nothing accepted or offered in a pixel reset or before the
block is enabled), ``reg_ack`` against both resets, and ``reg_rdata`` at zero
while ``reg_ack`` is low.

The reset race in two simulators
--------------------------------

Release 1.0's bench failed ``reset_race`` in the project's simulator
(``reg_ack rose on cfg_clk edge 3 of the pixel reset`` at 77,133 ns, in
iteration 100) and passed in Verilator under sign-off. ``make race-repro``
runs iteration 100 alone, at the phase of pix_clk that the whole run gave it
(3.305 ns), in both simulators, on the RTL and on A's final netlist, at the
bench's precision and at 1 ns everywhere. It tabulates both stages of the
pixel and abort reset synchronizers, the request and acknowledge
synchronizers, the bridge state and ``reg_ack`` around the reset, and leaves
a VCD of each run (Runs, reset-race).

The bench of release 1.0 set no time unit or precision of its own. Sign-off
builds it at 1 ps, while the project's simulator gives a module without one
its default of 1 ns. The language leaves that default to the tool, and both
simulators round each delay to the module's precision as it requires. At
1 ns, the delays of 10.25 + k ns that place the reset 0.25 ns after a
``cfg_clk`` edge became 10 + k ns, so in the 12 iterations where k is a
multiple of 20, ``pix_rst_n`` fell in the same time step as a rising edge of
``cfg_clk``. The half periods of pix_clk became 4 ns as well.

Within that time step the language fixes no order between the clock's
process, the flops and the sweep. In iteration 100 the simulator ran the
abort synchronizer's first flop (``u_abort_sync.stage1``) before the reset
cleared the abort reset synchronizer, so the flop kept its 1 and the design
took the edge as one before the reset. The bench counted edges in a process
that ran after the fall, and took it as the reset's first edge. The
acknowledge that the design raises on its own second edge, which the
interface allows, therefore came on the bench's third. Verilator at 1 ns
fails iteration 100 and the whole run in the same way at the same times, on
the RTL and on the netlist, and the project's simulator at 1 ps passes. The
two simulators agree once they run at the same precision, and neither is at
fault. In the cells, a reset that falls with the clock edge breaks the first
synchronizer flop's setup time, so either count is a possible outcome, and
the stated window counts edges after the fall.

The fault was the bench's (DR13). It now sets its own precision and fails any
run in which a reset changes in the same time step as a rising clock edge.
``reset_race`` keeps its 240 iterations, steps and phase window, prints a
line for each iteration, and takes ``+race_only=K`` and ``+race_phase_ps=P``
to run one iteration alone at a given phase. Both ``reset_race`` and
``short_reset`` fail on the copy of the bridge that takes the abort a cycle
late.

Stimulus timing
---------------

Release 1.2's bench still placed each reset only against the edges that its
sweep was written around. ``short_reset`` placed every pulse 0.25 ns off the
``cfg_clk`` edges and did not look at ``pix_clk``, and at the 130 MHz grade's
period one pulse rose on a rising ``pix_clk`` edge, where the guard failed the
run (Runs, bench-placement). The bench now places every reset change that it
makes through one task:

* the start-up releases of both resets and the cold start of ``reset_pix``
* the pixel resets of the command files, including those taken with
  ``pix_clk`` stopped and those followed by an access in the first cycle
* the cut writes and the cfg resets
* the sweeps of ``reset_race`` and ``short_reset``

A change is planned as before, as a delay after some edge. The task then moves
it to the first picosecond at or after the planned time that lies at least
``EDGE_CLEARANCE`` (10 ps) from every rising and falling edge of both clocks.
A pulse is moved whole, so that it keeps its length and its rise is clear as
well. Each run keeps its sweep positions, counts and checks, and prints how
many placements were moved and by how much at most. The values given at time
0 are the start state and are not placed. Both clocks start low there, and
neither rises.

The edges are predicted on the generators' own grids. ``cfg_clk`` changes
every 10 ns from 3.1 ns. ``pix_clk`` changes every half period from 1 ns, and
the bench rounds that half period to whole picoseconds before the generator
uses it, as the simulator would round the delay anyway (4.348 ns at 8.695 ns,
so the clock runs at 8.696 ns, and 3.846 ns at 7.692 ns). A prediction from
the ideal period would drift by 1 ps a cycle at 8.695 ns, which is 49 ns by
the end of ``short_reset`` (425 us). The grid goes on while ``pix_clk`` is
stopped, so a change is also kept clear of the edges that a stopped clock
leaves out.

The clearance follows from the races it has to avoid. The RTL has no delays,
and sign-off's gate-level simulation runs the netlists with no delay, as do
our own netlist runs (``-nospecify``). A clock edge therefore reaches every
flop in the time step in which the generator makes it, and a reset reaches
every flop in the time step in which the bench changes it. The two can only
race when they share a time step, where the language leaves their order free
(see above). One step of 1 ps apart, they are always ordered.

* A placed time is computed in real arithmetic and becomes a delay that the
  simulator rounds to 1 ps, so a change can land half a step from the
  computed time. The pulse length is rounded once more.
* The predicted edges are exact, because both grids step in whole
  picoseconds. The error of the real arithmetic stays below a millionth of a
  picosecond up to the 4 ms watchdog.

A change thus lands within 1 ps of its computed time, and 2 ps would be
enough. We take 10 ps, which leaves every planned offset of
0.25 ns from a ``cfg_clk`` edge where it was and moves only the few placements
that come within 10 ps of an edge by chance. The clearance serves only the
simulation. In silicon both resets are asynchronous and pass reset
synchronizers, and the interface states the minimum pulse and the windows
that follow from them.

The guard is unchanged. It still fails any run in which a reset changes in
the same time step as a rising clock edge, and it would catch a placement
that the task missed. Every run passes in both simulators and prints the same
lines at 8.695 ns and at 7.692 ns (``make bench-sims``, and ``make bench-sims
BENCH_PERIOD=7.692``), on the RTL and, under sign-off, on the synthesized and
final netlists.

Short pixel resets
------------------

``short_reset`` runs every reset length that the interface describes over
every phase of a write, a read and an ``APPLY``, and found no case against
the interface's table. Of the 44 positions of each sweep, 18 reset after the
acknowledge, 5 acknowledged on the reset's first two ``cfg_clk`` edges (the
access was made before the reset, which undoes it) and 21 made the access
after the reset, for each length and each kind of access alike. The interface
now states the minimum reset pulse (5 ns) and what a host's driver must do
after a pixel reset (DR14).

Checks of our own
-----------------

``make bench-sims`` runs every bench run on the RTL in the project's
simulator and in Verilator, built as sign-off builds it, and passes only if
every run passes in both and prints the same lines (``scripts/bench_compare.py``).
It runs ``pix_clk`` at ``BENCH_PERIOD``, 8.695 ns unless given (7.692 ns for
the 130 MHz grade).
Verilator takes its cell models from the library's Liberty file
(``scripts/liberty_models.py``), with the two clock gates written by hand.

Three make targets of ``tools/mutants.mk`` check what the bench cannot see.
None of them is part of sign-off.

* ``make select-checks`` runs six of the bench's runs (``workload``,
  ``stalls`` with seeds 5 and 23, ``pages``, ``apply`` and ``reset_pix``) in
  the simulator with ``tb/rht_select_checks.sv`` bound into the select. Its
  assertions hold the quiet period on which the proof of the moved candidate
  register rests: no pixel starts and no base sum is offered while a pixel is
  in L3, and a starting pixel's feedback is the pick of the first split. The
  bench itself does not reach inside the design, because sign-off also runs it
  on netlists.
* ``make mutant-proofs`` proves the surviving mutants unobservable from
  reset, 109 in the equivalence checker and 94 and 14 in the model checker.
* ``make broken-copies`` runs these checks on copies that break what they
  check, and passes only if each of them fails. One copy of the bridge takes
  the abort a ``cfg_clk`` cycle late, so that ``reg_ack`` can rise on the third
  edge of a pixel reset. ``reset_race`` and ``short_reset`` must fail on it,
  and the comparison of two simulators must fail on its logs. A copy of the
  bench with a clearance of zero (``tests/mutants/bench_edge_placement.patch``)
  places every reset as release 1.2 did, and ``short_reset`` must fail the
  guard on it at 7.692 ns in the project's simulator. The line buffer's
  miter of mutant 14 must fail on a twin whose write count is also kept over
  a page start (``tests/mutants/14_page_count.patch``).

The runs and their results are in the record "mutants: the five survivors of
sign-off's mutant check" and in the proof record of the moved loop registers.

``make access-checks`` (``tools/access_checks.mk``) runs every bench run at
8.695 and 7.692 ns with ``tb/rht_access_checks.sv`` bound into the design. It
counts how often the register file makes each host access, which the bench
cannot see. With no pixel reset during the access the count must be exactly
one. Across a pixel reset it may only take the forms that the interface
allows: a making before the reset when ``reg_ack`` rises on the reset's first
two ``cfg_clk`` edges, otherwise a making after it, and after a reset shorter
than three ``cfg_clk`` cycles the held request once more before the bridge's
own. ``make access-checks-broken`` shows it failing on a register file that
makes every access twice, a copy on which the bench passes, and on runs with
no access or an unknown request. ``make access-cfg-hold`` is a listed miss: a
host that holds ``reg_req`` through a cfg reset gets its access made twice
(DR18, Runs, access-checks).

The pixel after ENABLE falls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/enable_fall/enable_fall_tb.sv`` checks DR41 at the ports of every
level. It runs a page on table A (entry 0, code 0x10d, lines of four),
stages table B (entry 3, code 0x80d, lines of three) and writes ``APPLY``,
which stays pending, then clears ``ENABLE``. The write starts on a fixed
``cfg_clk`` edge, so ``ENABLE`` falls on the same ``pix_clk`` edge n in every
case, and a first run finds n from the fall of ``pix_in_ready``, which each
case checks again. A pixel P is offered from n-3 to n+3, with the page's
codes all sent (``quiet``), with ``drop_out_ready`` low across the fall
(``stalled``) and with pixels offered back to back (``busy``): 21 cases.
Every pixel taken must leave with table A's code and line flags, P must be
taken if offered by n+1 and not after, ``pix_in_ready`` must stay low from
n+2, as many codes must leave as pixels entered, the ``APPLY`` must then be
copied, and the next page after ``ENABLE`` is set again must run on table B.
The targets are in ``tools/enable_fall.mk``.

+------------------------+-----------------------------------------------+
| Target                 | Result                                        |
+========================+===============================================+
| ``enable-fall``        | A's RTL at 8.695 ns and at 7.692 ns (B's and  |
|                        | the grade's RTL): 2 of 2 runs, 42 cases       |
+------------------------+-----------------------------------------------+
| ``enable-fall-c``,     | 1 of 1 run, 21 cases, each                    |
| ``-d``, ``-d1``,       |                                               |
| ``-d2``                |                                               |
+------------------------+-----------------------------------------------+
| ``enable-fall-bad``    | the input stage without the mend              |
|                        | (``tests/enable_fall/unmended.patch``) fails  |
|                        | at all six: ``quiet +1`` and ``stalled +1``,  |
|                        | P sent with code 0x80d                        |
+------------------------+-----------------------------------------------+

Each target takes about five seconds. The bench finds n from the ports, on
the rule that ``pix_in_ready`` falls a cycle after ``ENABLE``, so a change
that moved both alike would shift the sweep unseen. On the unmended RTL only
the code shows the fault: P's line flags came out right. The ``busy`` cases
pass on the unmended RTL as well, since other pixels are then still in the
pipeline. The test runs on the RTL in the project's simulator only.

The slow host at every level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held-request test's ``slow_host`` group checks DR30 at every level's
bridge with D1's access checker, whose port rule reports a held request
issued again before an edge has seen ``reg_req`` low. An entry write, a
``STATUS`` write, a read and an ``APPLY`` are each acknowledged on the first
or second ``cfg_clk`` edge of a 5 ns or 40 ns pixel reset, and the host
keeps ``reg_req`` high for 0 edges or for every count from 8 to 40 after the
edge that saw ``reg_ack``: 544 cases at each of the three phases of
``pix_clk``. Each case must acknowledge once, make the access once, return
the value from before the reset to the read, leave every entry word at 0
and ``APPLY_REFUSED`` clear.

+------------------------------------+-------------------------------------------+
| Target                             | Result                                    |
+====================================+===========================================+
| ``held-request-slow-host-a``,      | 3 of 3 runs, 1,632 cases                  |
| A's RTL, which is B's and the      |                                           |
| grade's                            |                                           |
+------------------------------------+-------------------------------------------+
| ``held-request-slow-host``, C      | 3 of 3 runs, 1,632 cases                  |
+------------------------------------+-------------------------------------------+
| ``held-request-slow-host-d``, D,   | 6 of 6 runs, 8,472 cases                  |
| with ``wait_cfg_reset``            |                                           |
+------------------------------------+-------------------------------------------+
| ``held-request-d1``,               | 45 of 45 runs, 57,773 cases each          |
| ``held-request-d2``                |                                           |
+------------------------------------+-------------------------------------------+
| ``held-request-slow-host-bad``     | A's, C's and D's bridges without the wait |
|                                    | fail every run, 524 of 544 cases each,    |
|                                    | with the port rule                        |
+------------------------------------+-------------------------------------------+

The 20 cases that pass without the wait are the 16 with no hold and the four
where the host lets go before the request is issued again. The pixel reset
always falls 3.3 ns after the bridge enters its confirm state; the
``wait_cfg_reset`` group keeps its own sweep. ``make tag-abort-proof-c``
proves C's register port with a host that lowers ``reg_req`` by the seventh
edge and by the eighth, and ``make tag-abort-proof-c-bad`` shows the
eighth-edge proof failing on C's bridge without the wait.

Results
-------

Sign-off's function checks, run ``bench-placement`` on commit 9cc1bfa with
the bench as it is now (Runs, bench-placement), gave the same figures for A
and for the 130 MHz grade. Once the grade's rows left ``tb/pending``, its
whole run ``g130-whole-2`` and the release run ``release-5`` passed these
checks at 7.692 ns as well.

+-------------------------+--------------------------------------------+
| Check                   | Result                                     |
+=========================+============================================+
| bench                   | 12 of 12 runs pass                         |
+-------------------------+--------------------------------------------+
| coverage                | 100% of 495 lines, 100% of 219 branches    |
+-------------------------+--------------------------------------------+
| mutants, all modules    | 30 of 30 caught (1 proved equivalent,      |
|                         | 3 set aside)                               |
+-------------------------+--------------------------------------------+
| mutants, control logic  | 18 of 20 caught                            |
+-------------------------+--------------------------------------------+

The same bench passes sign-off's gate-level simulation on the synthesized and
the final netlists of A, B and the grade (run ``bench-placement``).

Sign-off's draw had left five survivors with the bench before this one. We ran
each of them, and the record "mutants: the five survivors of sign-off's mutant
check" gives the runs.

* 22, ``u_input_stage.skid_count`` never reset. A count of 3 exists only at
  power-up, and a pixel reset with no clock edge then leaves a pixel of reset
  data in the skid. The cold start of ``reset_pix`` catches it, from the start
  of all ones that sign-off gives its mutant runs.
* 29, ``!ack`` stuck at 1 in ``u_regs.start``. The register file repeats an
  access while the request is high, and an ``APPLY`` repeated after its copy
  starts a second apply. The rounds of ``APPLY`` against a ``sof`` pixel in
  ``apply`` catch it.
* 95, ``u_pix_reset_sync.stage1`` never reset. The pixel domain leaves reset
  one edge early, which shows when ``pix_clk`` is stopped after a pixel reset
  and a held write of ``ENABLE`` raises ``pix_in_ready`` on the sixth edge.
  ``reset_pix`` catches it.
* 94, a bank's ``enable_pin`` never reset. ``A_MEN`` stays high into a reset
  only while the bank's clock gate is already closed. Proved unobservable at
  the edges that the macro samples, by the model checker.
* 109, ``!select_phase`` stuck at 1 in ``loop_start``. The input stage never
  offers a base sum while a pixel is in L3, so the term is redundant. Proved
  equivalent from reset by the equivalence checker.

Run ``release-9``, on the RTL with the mends of DR30 and DR41, drew one more
survivor over all modules, and its figure for A, B and the grade is 29 of 30:

* 14, ``u_line_buffer.line_writes`` never reset. The count is read only
  while ``armed`` is set, and the page start that sets ``armed`` after a
  reset clears the count in the same edge. The model checker proves that
  the line buffer and its mutant issue the same reads and drive the same
  bank requests, addresses and queue controls from reset with every input
  free (``make mutant-14``). The data registers are left out of that
  comparison, and the equivalence checker reported a difference on this
  mutant whose cause was not found (Runs, mutants).

Revision C
----------

C's RTL is the released RTL with ``eco/c/rtl.patch`` applied to a copy
(``make c-rtl``). The locked bench and its vectors are unchanged. C's
checker, tests and broken copies are patches and files in ``eco/c/``,
applied to copies by make, so the released files serve A, B and the grade
as they are.

Sign-off's function checks of C, run ``whole-c-1`` on commit 244c6a0:

+-------------------------+--------------------------------------------+
| Check                   | Result                                     |
+=========================+============================================+
| bench                   | 12 of 12 runs pass                         |
+-------------------------+--------------------------------------------+
| coverage                | 100% of 515 lines, 100% of 229 branches    |
+-------------------------+--------------------------------------------+
| mutants, all modules    | 29 of 30 caught (4 set aside); survivor 29 |
+-------------------------+--------------------------------------------+
| mutants, control logic  | 18 of 20 caught; survivors 94 and 104      |
+-------------------------+--------------------------------------------+
| gate-level simulation   | 24 of 24 (synthesized and final netlist)   |
+-------------------------+--------------------------------------------+

The draw holds two mutants of the patched logic: 19 in ``write_access``,
whose definition the patch changed, which the bench catches, and 104
(``kept_valid`` stuck at 0, which makes every held write twice), which it
can't, since the bench's host never holds a request through a cfg reset. Mutant 29 is A's mutant 29 (``!ack``
ignored in ``u_regs.start``), which A's ``apply`` run catches because the
repeated ``APPLY`` starts a second apply. In C the repeated access carries
the kept tag, so the repeated write is not made and the locked bench, which
sees the ports only, passes. C's figure for all modules is therefore below
A's 100%, a listed miss. The patched access checker and the held-request test
catch 104, and the own mutants below include both.

The locked bench in two simulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-c`` runs the locked bench's 12 runs on C's RTL in the project's
simulator and in Verilator, and ``make bench-c-netlist`` runs them on C's
final netlist with the scan inputs low (``tools/c_bench.mk``). Both pass
only if every run passes in both simulators and prints the same lines. On
``eco-c-4`` (netlist sha256 1dc7d4f1...) both passed, in 13 s and 152 s.

Own mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mutants-c`` applies 40 mutants of the patch (``eco/c/mutants/``) to
copies of C's RTL: each new register stuck at 0 and at 1, inverted where it
is read and without its reset, each condition inverted, ``command_tag``
loaded in every cycle and in every cycle but the start, and sign-off's
mutant 29. Each copy runs the locked bench's 12 runs and the held-request
test's 24 runs in the project's simulator. A mutant without its reset
starts at the complement of its reset value. The target fails on a
survivor with neither a test nor a proof, and on a mutant proved
equivalent that a test catches.

+------------------------------+-----------------------------------------------+
| Outcome                      | Mutants                                       |
+==============================+===============================================+
| caught by the locked bench   | 20                                            |
+------------------------------+-----------------------------------------------+
| caught by the held-request   | 15, among them ``fresh_lost_reset`` and       |
| test only                    | mutant 29 by the checker's two new rules      |
+------------------------------+-----------------------------------------------+
| proved equivalent            | 5: the tag, the kept-tag synchronizer and the |
|                              | kept tag without their reset, and             |
|                              | ``command_tag`` loaded in every cycle and in  |
|                              | every cycle but the start                     |
+------------------------------+-----------------------------------------------+

``make mutant-proofs-c`` proves the five equivalent from reset at C's
register port (``eco/c/proof/``): both reset synchronizers, the bridge and
the register file of C against the same port with the mutant, the core's
inputs free. Each proof assumes that:

* the run starts in both resets, which are free after the first step and
  act at once, with or without a clock edge;
* a register that lost its reset starts at any value;
* ``pix_clk`` rises at least twice in every ``cfg_clk`` period, unless the
  pixel reset is low in it, at any phase (8.695 ns and 7.692 ns against
  20 ns);
* the host keeps its command from the first edge that sees ``reg_req``
  high until ``reg_ack`` rises, unless an edge has seen ``reg_req`` low.

The proof compares ``reg_ack``, the bridge's capture of read data and
every making of the register file with its command. Everything else of
the register file is reset by the pixel reset and follows those alone, and
a read takes its value at the access, so equal makings give equal ports.
Without the clock ratio the proof fails on ``command_tag`` loaded in every
cycle but the start, so that mutant is equivalent only for the clocks that
the specification gives. The equivalence checker can't take the ratio, and
gave no answer on two of the mutants. ``make mutant-proofs-c`` passed in
310 s, between 44 s and 81 s a mutant. ``make mutant-proofs-c-bad`` passes
only if the same proof fails on ``tag_stuck_0`` and on ``fresh_lost_reset``,
and the proof that compares every output fails on mutant 29 (7 min 22 s).

``fresh_lost_reset`` is not equivalent at the making. After a pixel reset
shorter than three ``cfg_clk`` cycles, C makes the held write on the reset
register file and again when the bridge issues it after the abort. The
mutant's ``request_fresh`` has been cleared by that issue, so the bridge's
request keeps the tag of the first making and is taken for a repeat. The
checker now reports a request issued again after a short pixel reset that
is taken for a repeat of its making on the reset register file, which the
interface excludes ("before the bridge makes it again"), and the
``pixel_issue`` group catches the mutant at all three phases.

Sign-off's mutant 29 (``!ack`` ignored in ``u_regs.start``) is not an
equivalent mutant on C. The proof that compares every output of the port
fails after 55 steps: the register file starts a write again while its
acknowledge is up, takes it for a repeat and does not make it, but loads
its read data again, so ``reg_rdata`` during the write's acknowledge shows
the value written where C shows the value before the write. The interface
defines ``reg_rdata`` for reads only, so no port rule catches it. The
held-request test replays the counterexample in its ``first_write`` group
(a write to ``ENTRY_9_CMYK`` from reset, with and without a pixel reset
before ``reg_ack``), and the checker reports that the register file took
one request of the bridge twice, in every group. Sign-off's figure for C
stays 29 of 30, because the locked bench and the draw are unchanged.

The access checks of C
~~~~~~~~~~~~~~~~~~~~~~

``make access-checks-c`` runs the locked bench's 12 runs at 8.695 and
7.692 ns on C's RTL with the checker patched for C
(``eco/c/access_checks.patch``). The patched checker counts every making
and holds C to exactly one making of each access with no pixel reset between,
whatever the cfg resets do. A repeated write counts as acknowledged without a
making. It asserts that ``request_fresh`` is 1 at every ``cfg_clk`` edge after
one that saw ``reg_req`` low with no issue since, and that ``kept_tag`` equals
the tag of the last access made, read or write. All 24 runs pass.

C's copy of the checker holds ``reg_req`` to the interface: it may fall
before ``reg_ack`` only on an edge in a cfg reset or on the first edge
after it, whether or not the reset came after the access opened. One rule
stays looser than the released checker's, because the held-request host
raises its next request on the edge that lowers ``reg_ack``: an access
closes on the edge that sees ``reg_req`` low, and ``reg_ack`` must then be
low by the next edge. Two rules are new. The register file takes each
request of the bridge once, as a making or a repeat, and only a pixel
reset lets the request in flight be taken again. A request issued again
after a short pixel reset must be made, not taken for a repeat of the
making on the reset register file.

The held-request host that lowers ``reg_req`` after a cfg reset does so
1 ns after the rise, or halfway to the next edge when that comes sooner.
``make held-request-late-host`` runs the ``lower`` group with a host that
lowers it 1 ns after that first edge, and passes only if every run fails
on the checker's report. It passed (926 to 932 failing cases a phase, 8 s).
The checker with the old allowance passes the same host.

The held-request test
~~~~~~~~~~~~~~~~~~~~~

``make held-request-c`` runs ``eco/c/tests/held_request_tb.sv`` on C's RTL
with the patched checker bound in. A host that is not on ``cfg_rst_n`` holds
``reg_req`` until ``reg_ack`` through a cfg reset of 5 ns and of 64.35 ns,
for a write, a read and an ``APPLY``. The reset's fall moves on a 0.5 ns grid
plus points 50 ps either side of every ``cfg_clk`` and ``pix_clk`` edge, from
just after the request rises (before the first edge that sees it) to just
before ``reg_ack`` rises, and every reset change stays 10 ps clear of both
clocks. Each case counts the makings, the acknowledges and the read value,
and the host's next access, raised in the first cycle after ``reg_req`` falls,
must be made once. Further groups take a pixel reset in the cycle of an
issue, a pixel reset overlapping a cfg reset, a request raised during and
just after a cfg reset, a request lowered before its acknowledge and raised
again, a write, a read and a write (DR24), and an access withdrawn by a cfg
reset and abandoned, followed by a write (DR25). Each group runs at three
phases of ``pix_clk``. On the released patch all 32,945 cases passed in
20 s. After DR26's change (commit a1098ce) all 21 runs passed again.

``make held-request-broken`` passes only if the test fails on B's RTL and on
every broken copy in ``eco/c/broken/`` (191 s, all 8 designs fail):

+-------------------------------+---------------------------------------------+
| Design                        | Caught by                                   |
+===============================+=============================================+
| B's RTL (released)            | the held sweep: made twice, ``APPLY``       |
|                               | copied twice                                |
+-------------------------------+---------------------------------------------+
| ``request_fresh`` re-armed on | the held sweep, as B                        |
| abort                         |                                             |
+-------------------------------+---------------------------------------------+
| every repeated write made     | the held sweep                              |
+-------------------------------+---------------------------------------------+
| tag never changes             | every group: new writes taken for repeats   |
+-------------------------------+---------------------------------------------+
| kept tag follows writes only  | the checker's kept-tag assertion only; it   |
|                               | is equal to C at the ports (DR24, DR25)     |
+-------------------------------+---------------------------------------------+
| the plan's toggling tag       | the withdrawn group (DR25) and the lowered  |
|                               | and raised-again group                      |
+-------------------------------+---------------------------------------------+
| ``request_fresh`` never set,  | the checker's rules on ``request_fresh``    |
| ``reg_ack`` held late         | and on ``reg_ack``'s fall                   |
+-------------------------------+---------------------------------------------+

The released ``make access-cfg-hold`` stays a listed miss of A, B and the
grade (DR18).

Proofs of revision C
~~~~~~~~~~~~~~~~~~~~

Three make targets of ``tools/c_proofs.mk`` prove C by equivalence. Each
passes only on the checker's answer, and a run that ends without one fails.

* ``make proof-c`` proves C's final netlist equal to the patched RTL from
  both resets with ``scan_en`` low, with the job of A's own proof and the
  synthesis stages of the patched RTL as hints. It passed on ``eco-c-4`` in
  158 s. Sign-off's ``equiv`` also passed in ``whole-c-1``.
* ``make proof-c-released`` proves the patched RTL with the register file's
  repeat signal held low (``eco/c/proof/repeat_low.patch``) equal to the
  released RTL, both ways (16 s each). It shows that the patch changes
  nothing but the suppression of a repeated write. It can't tell a wrong tag
  or ``request_fresh`` logic from a right one (DR22), so that logic is judged
  by the held-request test, the checker and the broken copies.
* ``make proof-c-bad`` passes only if both proofs fail on a bad input: one
  gate of the new logic inverted in a copy of the netlist, found as a reader
  of ``u_regs.kept_valid``, and a copy of the repeat-low RTL that decodes the
  control register's write on seven address bits. Both failed, in 47 s and
  129 s, on ``eco-c-4``'s netlist.

C's layout checks
~~~~~~~~~~~~~~~~~

``make checks-c`` (``scripts/c_checks.mk``) traces C's four chains in its
final netlist (1,289, 1,282, 1,282 and 1,280 flops), checks one clock change
on chain 0 at ``scan_lockup`` and none elsewhere, and shifts every chain in
the simulator (5,188 cycles, no bit wrong). It runs the four-state check on
the final netlist and on the patched RTL, with the clocks running and with
both clocks stopped during the power-up reset (no control output unknown in
any), the hold-buffer share (0.20%), the floorplan against B (outline, rows,
tracks, macros, pins and their order, grid and supply pins equal), the clock
sinks against B, and the power sources. Each of its checks was seen to fail
on a bad input (``build/checks_c/bad``). It passed on ``eco-c-4`` in 30 s.

The tag across a pixel-reset abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trace of the mutant proofs showed the bridge's tag reloading one pixel
cycle before the register file captured a request that a pixel-reset abort
had withdrawn. ``make tag-abort-proof-c`` settles it on C's register port,
with the files and clock assumptions of the mutant proofs, from both resets,
with the pixel reset free at every step and the cfg reset inactive after
power-up (``eco/c/proof/rht_tag_abort_check.sv``). Every making must be of
the host's access in hand and of a request of the bridge not yet taken.
After each pixel reset the access is made once, except for the pair that a
reset of under three ``cfg_clk`` cycles allows. ``reg_ack`` must report a
making before the reset when it rises on the reset's first two edges and a
making after it otherwise, and a read returns the value of its last access.
The model checker proved this in 234 s. Its covers reached the pair in
176 s, once with the capture of a withdrawn request after the reload. The
reload is harmless, because that capture is made on the reset register file
whatever the tag, and the bridge then issues the access again with the
complement of the kept tag, which is made too. The tag's crossing entry in
C's and D's configurations now says so. ``make tag-abort-proof-c-bad``
fails in 18 s on a bridge that loads its tag on the acknowledge or the
abort and holds it, where the request issued again after a short pixel
reset is taken for a repeat. ``make tag-abort-proof-d`` proves the same on
D's copies of the port, which equal C's (205 s).

The proof holds for a host that lowers ``reg_req`` in time for the seventh
``cfg_clk`` edge after ``reg_ack`` rose and for one that lowers it by the
eighth, since the bridge waits after an acknowledge (DR30). On C's bridge
without the wait the eighth-edge proof fails in 17 s at the assertion that
the bridge issues only for an open access (``make tag-abort-proof-c-bad``):
an access acknowledged on the first or second edge of a pixel reset is made
before the reset, the abort returns the bridge from DONE to IDLE, and a
``reg_req`` still high is issued as a new access once the quiet count has
run out. The held-request test's ``slow_host`` group replays the case at
every level (The slow host at every level).

Weaknesses of C's verification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* DR26, a cfg reset that cuts ``issue`` on a clock edge, can't be shown by a
  zero-delay simulation, and no test of the project's own shows it. The
  review showed it on a delay model outside the repository.
* The held-request test and the access checker run on the RTL in the
  project's simulator only. The netlist runs only the locked bench.
* The test counts writes, copies and register values through internal
  signals, and most of its groups do not tell B from C: B fails only the
  held sweep.
* Some checker messages were never seen to fail on a bad input: a withdrawn
  access made twice, the guard that the DR25 case was reached, and two of
  the repeat messages.
* ``make proof-c-released`` removes the tag logic with the repeat signal
  held low, so any tag logic passes it (DR22).
* The proofs of C's own mutants compare the register file's makings and
  acknowledges, not every port. That equal makings give equal ports is an
  argument written above, since a proof of every output gave no answer in
  30 minutes. ``fresh_lost_reset`` and sign-off's mutant 29 are caught by
  checker rules on internal signals, not by a port check.
* The proof of the tag across a pixel-reset abort keeps the cfg reset
  inactive after power-up, so it says nothing of a pixel reset that
  overlaps a cfg reset.

Derivative D
------------

D's RTL is C's patched RTL with ``d/rtl.patch`` applied on top, in a copy
(``make d-rtl``). The patch reaches the line buffer and the bank wrapper
only. D's simulation model list ``d/kit_models.f`` takes the 1024x64 SRAM
model in place of the 512x64 of the locked list. The locked bench, its
vectors, C's checker and C's tests run on D unchanged.

Sign-off's function checks of D, run ``whole-d-4`` on commit 4e4c657
(``whole-d-3`` on commit 373edfa gave the same):

+-------------------------+--------------------------------------------+
| Check                   | Result                                     |
+=========================+============================================+
| bench                   | 12 of 12 runs pass, 3.000 cycles a pixel   |
+-------------------------+--------------------------------------------+
| coverage                | 100% of 515 lines, 100% of 229 branches    |
+-------------------------+--------------------------------------------+
| mutants, all modules    | 29 of 30 caught; survivor 24               |
+-------------------------+--------------------------------------------+
| mutants, control logic  | 17 of 20 caught; survivors 92, 104 and 109 |
+-------------------------+--------------------------------------------+
| gate-level simulation   | 24 of 24 (synthesized and final netlist)   |
+-------------------------+--------------------------------------------+

Both mutant figures are below A's 30 of 30 and 18 of 20. The survivors are
the mutants that A and C leave: 24 is C's 29 (``!ack`` ignored in
``u_regs.start``), 92 is A's 94 in D's bank wrapper (``enable_pin`` without
its reset), 104 is C's (``kept_valid`` stuck at 0), and 109 is A's
(``!select_phase`` stuck at 1 in the input stage's loop start). The draw
holds no mutant of D's line-buffer patch but 92, so D's own mutants below
stand in for it.

``make mutant-proofs-d`` (``tools/d_mutants.mk``) proves 109 and 92
unobservable from reset. 109 runs A's proof of the loop front on D's copies,
after ``cmp`` shows that the four files it reads are those of the released
RTL (7 s each way). 92 runs A's proof of mutant 94 on D's bank wrapper, with
a 1024x64 stand-in and a miter with a 10-bit address in ``d/proof/`` (4 s,
and the cover reaches the one case where the two banks differ).
``make mutant-proofs-d-bad`` passes only if the 109 job fails on mutant 14
(``square_phase`` stuck at 0) and the bank miter on mutant 3 (``read_pin``
stuck at 0), both of which the bench catches. ``make survivors-d`` applies
C's patches of 24 and 104 to copies of D's RTL and passes only if the
held-request test fails on each: 104 makes a held write twice and fails
every run, and 24 fails every run on the checker's rule that the register
file took one request of the bridge twice. Neither is equivalent: C's
register-port proof fails on 24 at ``reg_rdata`` during a write's
acknowledge (step 52, 735 s), where the interface defines no value. The
locked bench passes both, so sign-off's figures for D stay at 29 of 30 and
17 of 20, below A's, and that is a listed miss.

The locked bench and C's tests on D
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-d`` runs the locked bench's 12 runs on D's RTL in the
project's simulator and in Verilator, and ``make bench-d-netlist`` on D's
final netlist with the scan inputs low (``tools/d_bench.mk``). Both pass
only if every run passes in both simulators and prints the same lines. On
the release layout ``d-3`` (netlist sha256 7b4455be...) both passed, the
netlist's runs in 207 s (``d-2``: 16 s and 188 s).

``make access-checks-d`` runs the 12 runs at 8.695 and 7.692 ns with C's
checker (24 of 24 passed), ``make held-request-d`` runs C's held-request
test with the checker and groups of this release (24 of 24 runs, 32,951
cases), and ``make held-request-broken-d`` applies C's seven broken copies
to copies of D's RTL, each of which fails.

The bank-boundary test
~~~~~~~~~~~~~~~~~~~~~~

``make bank-boundary-d`` runs a testbench of D's own
(``d/tests/bank_boundary_tb.sv``) against vectors that the reference model
writes into the build folder (``d/tests/gen_bank_boundary.py``). It sends
pages of lines of 1,023, 1,024, 1,025, 1,027 and 2,048 pixels, whose lines
alternate direction, at full rate and with random stalls on both streams,
and compares every drop code and flag. A second set of 2,048-pixel pages
puts one ``drop_out_ready`` stall at each of 144 line turns, swept over its
start cycle and length, so that a read and a write meet in one bank of a
buffer at the turn, and the same is done on 1,027-pixel lines and with input
gaps. Fourteen cases in all, among them page starts that cut a line while
its reads are in bank 1, in both directions, at a line end with reads in
flight, and with an ``APPLY`` that changes the line length. The register
port configures every case. Probes at the bank wrappers check that lines of
1,024 pixels or fewer never touch bank 1, that reads are held by a write to
their bank at the turns, and that every cut has bank-1 reads around its
``sof``. All 14 cases pass on D's RTL, 794,610 codes, in 25 s once the
vectors are written (45 s).

``make bank-boundary-broken-d`` applies five broken copies after D's patch,
and each fails:

+-----------------------------------+--------------------------------------------+
| Broken copy                       | Caught by                                  |
+===================================+============================================+
| bank selected from ``x[9]``       | 1,027 and 2,048-pixel lines, the turn      |
|                                   | sweeps and every cut; at 1,023 and 1,024   |
|                                   | only by the bank-1 probe                   |
+-----------------------------------+--------------------------------------------+
| write buffer bit inverted         | all 14 cases                               |
+-----------------------------------+--------------------------------------------+
| write buffer bit taken from the   | all 14 cases                               |
| read side                         |                                            |
+-----------------------------------+--------------------------------------------+
| collision hold removed            | 13 cases                                   |
+-----------------------------------+--------------------------------------------+
| reads in flight kept across a     | the cuts at a line end only                |
| page start                        |                                            |
+-----------------------------------+--------------------------------------------+

The copy that selects the bank from ``x[9]`` gives correct codes on lines
of up to 1,025 pixels, because the last position of a line is never
written, so nothing aliases. At 1,025 pixels nothing catches it.

Own mutants of the line-buffer patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mutants-d`` applies 16 mutants of D's patch (``d/mutants/``) to
copies of D's RTL: the bank bit of reads and writes stuck or inverted or
taken from ``x[9]``, address bit 9 stuck at 0 on either side, the bank of a
request or of the write flag swapped, the collision check on the wrong bank
or without the bank bit, the stage bank bit stuck, and the transport column
and buffer selects inverted. Each copy runs the locked bench's 12 runs and
the bank-boundary test, which must first pass on D's RTL unchanged. 15 are
caught, each by both. The sixteenth, ``collision_buffer_only``, is proved
equivalent below: a collision check without the bank bit only holds a read
behind a write to the other bank of its buffer, and the held read returns
the same data in time. The bench never reaches that wait and the
bank-boundary test reaches it 47 times (a count carried over from the first
pass, not made again).

``make port-compare-d-collision`` (``tools/d_collision.mk``) runs D's RTL
and a copy with the mutant through the locked bench's 12 runs and the
bank-boundary test in the project's simulator. A module bound into
``regulus_ht`` (``d/tests/port_dump.sv``) writes every port of the block at
each rising edge of ``pix_clk`` and of ``cfg_clk``, and the line buffer's
ports at each rising edge of ``pix_clk``, with ``queue_data`` only while
``queue_valid`` is high. The two copies' dumps of each run are compared
line by line, and a run without a verdict or a dump fails the target. All
13 runs gave equal ports in every cycle, at the block and at the line
buffer (3,453,107 samples of the block in the bank-boundary test), in 61 s
(77 s beside the proof runs). ``make port-compare-d-collision-bad`` runs
the same on ``collision_bank_inverted`` and passes only if a run differs:
the block's ports differ in 9 of the 13 runs and the line buffer's in all
13 (64 s). Neither target is in CI.

``make mutant-proof-collision-d`` proves the mutant unobservable at D's
ports from reset in the model checker. The miter
(``d/proof/rht_collision_miter.sv``) holds D's line buffer and the
mutant's, each with a stand-in of the SRAM that keeps only the word at one
free address (``d/proof/rht_sram_tracked.sv``), inside D's own input stage,
loop, output stage and weighting stage. The register file is modelled by
what it gives the pixel side (``ENABLE`` and its set pulse, and the staged
and working line length with ``APPLY``), and the distance units' outputs,
the pixel data and the write data are free, so the miter has every
behaviour of D and more. The pixel reset is free after the first two
cycles, and ``scan_en`` and ``test_mode`` are low. The assertions cover
what the input stage reads of the line buffer: ``queue_valid`` in every
cycle where it decides ``base_load`` for a pixel that takes the queue, and
``queue_data`` in every pop. The line buffer reaches the rest of D only
through its ports, and the input stage reads its outputs nowhere else, so
if these agree in every cycle, every register outside the line buffer
holds the same value in D and in the mutant's copy, and so does every
port.

The two assertions are not inductive alone, so the miter adds lemmas on
ghost registers:

* control lemmas: the pixel index of the base, loop and weighting
  registers, which ties the weighting stage's line and index to the line
  buffers' write count and lead, and the input stage's position to each
  copy's credits; that a pixel taking the queue finds the line buffers on
  its own page and line length; the spacing of the pipeline; and the queue
  supply of each copy, so neither queue is empty where a pixel takes it,
  which implies the ``queue_valid`` assertion;
* data lemmas: a tag on every read in flight or queued carries its bank and
  address, each tagged read holds the current word at its address, no
  pending write targets it, its address follows the read pointer, reads of
  the same age have the same address in both copies, and the mutant lags by
  at most two reads, only at a lead of one line on lines longer than 1,024
  pixels and never at the first read of a line. The ``queue_data``
  assertion is lemma 1.

The miter's parameter ``LEMMA`` selects what a run proves. One run proves
the control lemmas by k-induction at depth 24. The 45 data runs each
assume the control lemmas and prove one data lemma, or one read slot of it
(and for the data word one slot and bank), by k-induction at depth 4, while
assuming the other data lemmas as they held before the last clock edge. No
lemma can then be the first to fail, so together the runs prove every lemma
and both assertions. Each data run is small, whereas the data lemmas in a
single run at depth 32 had given no answer to the first induction step in
1,200 s. The target runs the control lemmas beside the data runs, which go
one after another, and fails on any run that does not pass, within a wall
budget of 1,800 s for the whole target. We ran:

* The target: the control lemmas passed in 504 s and the 45 data runs in
  434 s together (3 s to 104 s each), 663 s with the cover. A second run
  from the committed files, on a loaded machine, passed 46 of 46 in 945 s.
* The cover, with every lemma assumed: the mutant holds a read that D's
  copy issues, at step 37, after an ``APPLY`` shortens the line at a page
  cut (158 s). So the lemmas leave room for the mutant's extra wait.
* The target with ``COLLISION_MUTANT=read_bank_inverted``, once by hand:
  the control lemmas still pass (1,167 s), but 7 of the 45 data runs give
  no proof (the lemma relating the two copies, and the mutant's read order
  and pixel index in every slot), so the target fails (1,333 s).
* ``make mutant-proof-collision-d-bad``: the miter's bounded check, with
  the two assertions alone, fails on ``read_bank_inverted``, which the
  bench catches, at step 57, the first pop of a 4-pixel page's second line
  (230 s). On ``collision_bank_inverted`` it was at step 57 with no answer
  after 7 minutes, since that mutant needs a longer line, so the bad input
  is ``read_bank_inverted``.
* Before the lemmas, ABC's property-directed prover gave no answer in
  1,800 s, its register correspondence followed by the prover none in
  800 s and its ``dprove`` none in 900 s, and k-induction at depth 40
  failed its induction step. An earlier miter with a free ``ENABLE`` and
  ``APPLY`` gave none in 25 minutes. A first miter of the line buffer
  alone, with free inputs, failed in 23 steps on a write that the weighting
  stage never makes, so the environment was added.

``make mutants-d`` therefore reports the mutant as equivalent by proof
instead of as a survivor, and fails if it is caught: 15 of 16 caught,
``collision_buffer_only`` equivalent, in 444 s.

Proofs of D
~~~~~~~~~~~

* ``make proof-d-c`` proves D's RTL equal to C's from both resets with the
  line buffer (``u_line_buffer``) as a black box in both, in both
  directions, with ``scan_en`` free. The box's ports are written from each
  design's RTL as a stub, and the two stubs are compared, because the
  reader accepted a wider port on a narrower connection without a word
  when tried. It shows that D changes nothing outside the line buffer and
  that the line buffer keeps C's ports (17 s and 19 s). The line buffer
  itself is judged by the bench, the bank-boundary test and the mutants.
* ``make proof-d`` proves D's final netlist equal to D's RTL from reset with
  ``scan_en`` low, the four SRAMs compared at their pins. It passed on
  ``d-3`` in 187 s (``d-2``: 192 s), and sign-off's ``equiv`` passed in
  ``whole-d-4``.
* ``make proof-d-bad`` passes only if both proofs fail on a bad input: a
  copy of D's RTL that also applies on writes to 0x81 (failed in 125 s) and
  a copy of the netlist with one gate inverted, found as a reader of
  ``u_regs.staging_locked`` (failed in 55 s). A gate inverted inside the
  line buffer gave no answer within the 30-minute budget, since its effect
  needs a configured page of traffic, so the bad gate is in the register
  file.

No RTL change of D was needed after its first pass, so no proof of one RTL
of D against an earlier one exists.

D's layout checks
~~~~~~~~~~~~~~~~~

``make checks-d`` (``d/d.mk``) on ``d-3`` and ``whole-d-4``'s parasitics, in
138 s, with A's figures from a run of A's power and IR checks alone
(``D_POWER_REFERENCE``):

+-----------------------------------+-------------------------------------------------+
| Check                             | Result                                          |
+===================================+=================================================+
| scan chains, traced in the final  | 1,119 / 1,119 / 1,119 / 1,118 flops, one clock  |
| netlist, and shift simulation     | change on chain 0 at its lockup latch; 4,508    |
|                                   | cycles a chain, no bit wrong                    |
+-----------------------------------+-------------------------------------------------+
| four-state run, netlist and RTL,  | no control output unknown after reset in any    |
| clocks running and stopped        | of the four                                     |
+-----------------------------------+-------------------------------------------------+
| hold buffers                      | 0.01% of cell area (13 cells)                   |
+-----------------------------------+-------------------------------------------------+
| reliability limits                | no hold endpoint below 0 ps and no net over     |
|                                   | 1.0 ns in either mode                           |
+-----------------------------------+-------------------------------------------------+
| utilization                       | 54.1% after global placement, 55.3% final       |
|                                   | (A: 53.6% and 54.7%)                            |
+-----------------------------------+-------------------------------------------------+
| clock trees                       | skew within 0.3 ns at slow and fast; SRAM clock |
|                                   | leads 0.443 to 0.462 ns at slow                 |
+-----------------------------------+-------------------------------------------------+
| power sources                     | 799 sources match the final DEF                 |
+-----------------------------------+-------------------------------------------------+
| power and IR beside A             | 26.710 mW against 29.814 mW; IR drop 0.032%     |
|                                   | against 0.127%                                  |
+-----------------------------------+-------------------------------------------------+

The floorplan check (``make check-floorplan-d``) passes on D's placed
layout. The checks of ``checks-d`` are A's, the grade's and C's own scripts
with D's settings, each seen to fail on a bad input when it was written.
The new comparison of power reads the figures of two sign-off runs and
fails when one is missing.

Weaknesses of D's verification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The bank-boundary test runs on the RTL in the project's simulator at
  8.695 ns only. Its probes read internal names of the line buffer.
* Its turn coverage asks for one event of each kind, and mid-line page
  starts never find reads in flight, so only the cuts at a line end catch a
  copy that keeps them.
* The proof of ``collision_buffer_only`` holds for the miter's model of
  the block's surroundings, in which the register file is reduced to what
  it gives the pixel side and each SRAM keeps one tracked word. It rests on
  lemmas written by hand (about 150 control and 60 data checks), and the
  argument that joins the 46 runs (each data run assumes the other lemmas
  one clock edge back) is ours, not checked by the tool. The miter's step
  clock is free in the reader, so the model also holds traces where the
  clock stands still.
* Sign-off's mutant figures of D are below A's, as listed above: 24 and
  104 are caught only by C's held-request test, 24 only by a checker rule
  on internal signals. No proof shows whether 24 can change a read.

Revision D1
-----------

D1's RTL is D's RTL, copied by ``make d1-rtl``. D1 first added one register
to D's bridge by ``d1/rtl.patch``, the wait ``u_reg_bridge.ack_wait``, which
every level's bridge now carries. It is set at every ``cfg_clk`` edge that sees
``reg_ack`` and ``reg_req`` both high, cleared at every edge that sees
``reg_req`` low, and cleared asynchronously only while both resets are held,
and ``issue`` requires it clear. An acknowledge that a cfg reset clears before
any edge has seen it therefore leaves the wait clear, and the held request is
answered again. The locked bench, C's checker rules and the held-request
test run on D1 as they do on D, and D1 adds its own checker rules and test
groups, which hold for every level with the wait. The targets are in
``tools/d1_bench.mk``.

The first version of the patch set the wait as ``reg_ack`` rose. The
``missed_ack`` group found that it hangs a host when a cfg reset falls in the
cycle after ``reg_ack`` rises (DR36). The patch, the interface, the checker
and the test now follow the rule above, and the first rule is kept as the
mutant ``wait_set_on_rise``.

D1's access checker
~~~~~~~~~~~~~~~~~~~

D1's checker is the locked checker with C's patch and then
``d1/access_checks.patch`` applied to a copy (``build/d1_tests/tb``). A reset
counts as held from the fall of its pin to the second ``cfg_clk`` edge after
its rise, as the bridge's synchronizers see it. The patch adds these rules:

* Nothing is issued to the pixel side while ``ack_wait`` is set.
* Once an edge has seen ``reg_ack`` high for an access, a request of the
  bridge before an edge has seen ``reg_req`` low is an error, whatever single
  reset fell between. The message names the resets since the acknowledge.
  When a pixel reset and a cfg reset are held at one instant after the
  acknowledge, the request still held is taken as a new access.
* A cfg reset that falls while ``reg_ack`` is high and no edge has seen it
  takes the acknowledge back. The access is open again, its count of
  makings is kept, and its next acknowledge is judged like any other, so a
  second making without a pixel reset between is still an error.
* ``ack_wait`` follows the interface's definition at every ``cfg_clk`` edge,
  judged one edge later. It must not be unknown once both reset pins are
  high.
* ``reg_ack`` does not rise while ``cfg_rst_n`` is low, nor at an edge that
  sees the bridge's abort, nor from the third edge of a pixel reset while
  ``pix_rst_n`` is still low (DR35).

``reg_ack`` and the wait are read at an edge as they were before that time
step, because in a netlist without delays a flop's output can change in the
edge's time step before the checker runs. The patch also gives the checker a
parameter that turns the wait's rules off for D, which has no wait, a guard
that lets a run give its own bind (D's RTL, netlists), and a plusarg for the
number of messages printed (``+access_messages``, 20 by default). Its summary
now counts acknowledges taken back.

``make access-checks-d1`` runs the locked bench's 12 runs at 8.695 and
7.692 ns on D1's RTL with this checker: 24 of 24 passed in 22 s. The bench's
``reset_cfg`` runs reach the new case: 1 acknowledge taken back in each
``reset_cfg`` run and 4 in each ``reset_cfg,cfg_pulse_ns=5`` run, each
answered again and made once.

``make access-checks-d1-bad`` passes only if each rule is reported on a bad
input, a copy of D1's RTL with a patch of ``d1/mutants/`` or ``d1/broken/``.
It passed in 14 s:

+-------------------------------+-----------------------------+--------------------------------------------+
| Bad input                     | Run                         | Rule reported (times)                      |
+===============================+=============================+============================================+
| ``issue_ignores_wait``        | held-request ``slow_host``  | issued while the wait was set (4)          |
+-------------------------------+-----------------------------+--------------------------------------------+
| ``wait_reset_by_cfg``         | ``wait_cfg_reset``          | issued again after an edge saw ``reg_ack`` |
|                               |                             | high, with a cfg reset since (2,120)       |
+-------------------------------+-----------------------------+--------------------------------------------+
| ``wait_cleared_late``         | ``write_read_write``        | wait 1 where 0 is expected (64)            |
+-------------------------------+-----------------------------+--------------------------------------------+
| ``wait_set_on_rise``          | ``write_read_write``        | wait 1 where 0 is expected (64)            |
+-------------------------------+-----------------------------+--------------------------------------------+
| ``wait_lost_reset``           | ``power_up``                | wait unknown with both resets inactive     |
|                               |                             | (111)                                      |
+-------------------------------+-----------------------------+--------------------------------------------+
| ``ack_in_abort`` (``reg_ack`` | ``pixel_access``            | ``reg_ack`` at an edge that saw the abort  |
| rises when the abort meets    |                             | (312)                                      |
| CONFIRM_SECOND)               |                             |                                            |
+-------------------------------+-----------------------------+--------------------------------------------+
| ``ack_in_abort``              | bench ``reset_race``        | ``reg_ack`` on edge 3 of a pixel reset     |
|                               |                             | (10)                                       |
+-------------------------------+-----------------------------+--------------------------------------------+
| ``bridge_without_cfg_reset``  | ``held``                    | ``reg_ack`` while ``cfg_rst_n`` was low    |
|                               |                             | (561)                                      |
+-------------------------------+-----------------------------+--------------------------------------------+

The taking back has no bad input of its own. It only stops the port rule
from firing, and ``wait_reset_by_cfg`` shows that it does not hide an
acknowledge that an edge saw. The port rule is also seen on D's RTL, below.

The held-request test on D1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

D1 runs ``eco/c/tests/held_request_tb.sv``, which holds D1's groups next to
C's. C's and D's targets run only their own groups, which we did not change.
D1's groups:

* ``pixel_access``: a pixel reset of 5 ns and of 70.45 ns falling anywhere
  from the cycle after the issue to just after ``reg_ack``, so that the abort
  meets REQUEST, both confirm states and DONE.
* ``wait_cfg_reset`` (DR31): a write or ``APPLY`` acknowledged on the first
  or second edge of a 5 ns pixel reset, then a 5 ns or 64.35 ns cfg reset,
  falling from the pixel reset's release to 12 edges after it, while the
  host still holds ``reg_req``. Also an acknowledge with no reset before it,
  followed by a cfg reset or a pixel reset alone, or one of each in turn
  without overlap.
* ``fast_host`` (DR32): ``reg_ack`` on edge 1 or 2 of a 5 ns or 70.45 ns
  pixel reset. The host lowers ``reg_req`` for the next edge and raises its
  next request for the edge after. That request must be acknowledged within
  16 edges.
* ``overlap_wait``: a cfg reset after an acknowledge on edge 1 or 2 of a
  pixel reset, swept from the acknowledge past the pixel reset's release,
  and both resets after an acknowledge with no reset before it.
* ``missed_ack`` (DR36): a write, read or ``APPLY`` held by a host on
  ``cfg_clk`` that sees ``reg_ack`` only at an edge. A 5 ns or 64.35 ns cfg
  reset falls anywhere in the two cycles after ``reg_ack`` rises.
* ``power_up``: a write held from time zero through the power-up resets, then
  through both resets applied again and released in either order. It is made
  once after the resets.

The wait groups work out each case's outcome from the places of its resets:

* Where a pixel reset and a cfg reset are held at one instant after the
  acknowledge, the held request is made again on the reset register file (a
  write lands, an ``APPLY`` is refused) and acknowledged again.
* Where a cfg reset falls before the first edge after ``reg_ack`` rises, the
  acknowledge is taken back and the held request is answered again. It is
  made again only if a pixel reset has reset the register file since the
  making, either the pixel reset that raised ``reg_ack`` on its second edge
  or one that follows the cfg reset. Otherwise it is taken as a repeat and
  not made.
* Otherwise nothing is made again, and the host lowers ``reg_req`` 12 edges
  after the last release.

Every request answered again must be acknowledged within 16 edges of the
later of the last release and the first edge that sees it. The largest seen
was 14 edges. In ``missed_ack`` the host must see ``reg_ack`` once, the
held access must be acknowledged twice where the acknowledge was taken back
and once where the cfg reset fell after the edge that saw it, a read must
return the register's value, a write or ``APPLY`` must be made once, and an
``APPLY`` must be copied once and not refused.

``make held-request-d1`` now runs ``missed_ack`` with the others: C's eight
groups, ``slow_host`` and D1's six groups at the three phases of
``pix_clk``.

+--------------------+------------------+------------------+-----------------------------------------------+
| Group              | Cases at each    | Result           | Outcomes at each phase                        |
|                    | phase            |                  |                                               |
+====================+==================+==================+===============================================+
| C's eight and      | as before        | pass             | as on D                                       |
| ``slow_host``      |                  |                  |                                               |
+--------------------+------------------+------------------+-----------------------------------------------+
| ``pixel_access``   | 1,911 to 1,923   | pass             |                                               |
+--------------------+------------------+------------------+-----------------------------------------------+
| ``wait_cfg_reset`` | 2,280            | pass             | 100 acknowledges taken back, 80 of those made |
|                    |                  |                  | again after a pixel reset                     |
+--------------------+------------------+------------------+-----------------------------------------------+
| ``fast_host``      | 328              | pass             | next request at most 14 edges                 |
+--------------------+------------------+------------------+-----------------------------------------------+
| ``overlap_wait``   | 2,696            | pass             | 1,904 made again, 352 acknowledges taken back |
+--------------------+------------------+------------------+-----------------------------------------------+
| ``missed_ack``     | 504              | pass             | 252 acknowledges taken back, none made again  |
+--------------------+------------------+------------------+-----------------------------------------------+
| ``power_up``       | 5                | pass             |                                               |
+--------------------+------------------+------------------+-----------------------------------------------+

45 of 45 runs passed, 56,165 cases, in 55 s. ``make
held-request-missed-ack-d1`` is kept and runs ``missed_ack`` alone: 3 of 3
runs, 1,512 cases, in 2 s. D also passes ``missed_ack`` (504 cases at each
phase, run by hand with D1's checker, wait rules off), which is the outcome
that the interface asks of D1.

``make held-request-slow-host-d`` runs ``slow_host`` and ``wait_cfg_reset``
on D's RTL with D1's checker and passes only when every run passes (6 of 6
runs, 8,472 cases, in 9 s), since D's bridge has the wait. On D's bridge
without it, ``make held-request-slow-host-bad`` fails every ``slow_host`` run
with the port rule (The slow host at every level).

The test on a netlist
~~~~~~~~~~~~~~~~~~~~~

On a flat netlist the test and the checker read the flops of the bridge and
the register file under the RTL's names. ``d1/tests/netlist_bind.py`` finds
each flop by its register's name and writes binds of the probe modules in
``d1/tests/netlist_probes.sv``. ``issue`` is rebuilt as the request flop's
data input high while its output is low, ``copy_now`` as ``apply_pending``
falling, and a register that resets to 1 on a cell with a reset pin only is
read inverted (``request_fresh``). The wait is read from the output of the
flop named by ``D1_WAIT_NET``, ``u_reg_bridge.ack_wait``. The netlist runs
without the cells' timing. D1's netlist is D's.

+--------------------------------------+----------------------------------------------+----------+
| Target, netlist                      | Result                                       | Time     |
+======================================+==============================================+==========+
| ``held-request-d1-netlist``, D1's    | 45 of 45 runs, 57,773 cases, as on the RTL   | 192 s    |
| routed netlist                       |                                              |          |
| ``build/flow_d1/6_final.v``, which   |                                              |          |
| is D's (sha256 ``3cf3839856f1a9ae``) |                                              |          |
+--------------------------------------+----------------------------------------------+----------+
| ``bench-d1-netlist``, the same       | 12 runs alike in both simulators             | 247 s    |
+--------------------------------------+----------------------------------------------+----------+
| ``held-request-d-netlist``, D's      | 24 of 24 runs, 32,951 cases                  | 93 s     |
| ``build/flow_d/6_final.v``           |                                              |          |
+--------------------------------------+----------------------------------------------+----------+
| ``held-request-slow-host-d-netlist`` | 6 of 6 runs, 8,472 cases                     | 35 s     |
+--------------------------------------+----------------------------------------------+----------+

These ran on D's layout as the working tree built it at commit 56ffa37,
before run ``release-9``.

The locked bench
~~~~~~~~~~~~~~~~

``make bench-d1`` runs the 12 runs of ``design_d1.json`` on D1's RTL in the
project's simulator and in Verilator: all passed alike, in 25 s.

Sign-off's function checks of D1, run ``whole-d1-1`` on commit ece936f:

+-------------------------+--------------------------------------------+
| Check                   | Result                                     |
+=========================+============================================+
| bench                   | 12 of 12 runs pass, 3.000 cycles a pixel   |
+-------------------------+--------------------------------------------+
| coverage                | 100% of 522 lines, 100% of 233 branches    |
+-------------------------+--------------------------------------------+
| mutants, all modules    | 29 of 30 caught; survivor 24, as in D      |
+-------------------------+--------------------------------------------+
| mutants, control logic  | 17 of 20 caught; survivors 92, 104 and     |
|                         | 109, as in D                               |
+-------------------------+--------------------------------------------+
| gatesim                 | the bench passes on the synthesized and    |
|                         | the final netlist from three random starts |
|                         | and from all ones                          |
+-------------------------+--------------------------------------------+
| equiv, rtl              | D1's netlist equal to the synthesized      |
|                         | patched RTL, and to the RTL with 150       |
|                         | compare points on random cycles            |
+-------------------------+--------------------------------------------+

Sign-off drew D1's mutants as it drew D's, and set aside 10 and 26 by its
rule as on D. A partial run on the first form of the patch read 27 of 30,
because its analysis of 10 and 26 ran out of time there.

Own mutants of the wait
~~~~~~~~~~~~~~~~~~~~~~~

``make mutants-d1`` applies the thirteen patches of ``d1/mutants/`` to copies
of D1's RTL. Each copy runs the locked bench's 12 runs and the 45
held-request runs with D1's checker. All thirteen were caught, in 896 s. The
checker's wait rule reports most of them in every group, so the table gives
the groups whose own port-level checks fail as well.

+---------------------------------+------------------------------------------------------+
| Mutant                          | Port-level failures                                  |
+=================================+======================================================+
| ``wait_stuck_1``                | the locked bench (no access completes) and every     |
|                                 | group                                                |
+---------------------------------+------------------------------------------------------+
| ``wait_set_on_rise`` (the first | ``missed_ack``: the 252 acknowledges taken back at   |
| rule, set as ``reg_ack`` rises) | each phase are never answered again                  |
+---------------------------------+------------------------------------------------------+
| ``wait_set_on_aborted_confirm`` | the bench's ``reset_race`` and ``short_reset``,      |
| (also set when the abort meets  | ``pixel_access``                                     |
| CONFIRM_SECOND)                 |                                                      |
+---------------------------------+------------------------------------------------------+
| ``wait_stuck_0``,               | ``slow_host``, ``wait_cfg_reset``, ``overlap_wait``: |
| ``wait_clear_inverted``,        | made twice, acknowledged twice, ``APPLY`` refused    |
| ``issue_ignores_wait``          |                                                      |
+---------------------------------+------------------------------------------------------+
| ``wait_reset_by_cfg``,          | ``wait_cfg_reset`` and ``overlap_wait``              |
| ``wait_reset_by_pixel``,        |                                                      |
| ``wait_reset_by_either``        |                                                      |
+---------------------------------+------------------------------------------------------+
| ``wait_lost_reset``             | ``power_up`` and ``overlap_wait``                    |
+---------------------------------+------------------------------------------------------+
| ``wait_set_on_abort`` (set at   | ``fast_host``: the next request is never             |
| an abort of DONE whatever       | acknowledged, and ``pixel_access``                   |
| ``reg_req`` is, DR32's form)    |                                                      |
+---------------------------------+------------------------------------------------------+
| ``wait_set_while_acked`` (set   | ``fast_host``, ``pixel_access``, ``held``, ``lower``,|
| while ``reg_ack`` is high, even | ``overlap``, ``pixel_issue``, ``raise``: a request   |
| at an edge with ``reg_req``     | raised on the edge that lowers ``reg_ack`` is never  |
| low)                            | acknowledged                                         |
+---------------------------------+------------------------------------------------------+
| ``wait_cleared_late``           | none, the checker's wait rule only                   |
+---------------------------------+------------------------------------------------------+

``wait_cleared_late`` clears the wait one edge late. It delays by one edge a
request raised on the edge after the previous one's ``reg_req`` fell and
changes nothing else, so only the checker's rule on the wait sees it.

Misses of the tests
~~~~~~~~~~~~~~~~~~~

* ``wait_cleared_late`` is caught by the checker's wait rule alone. No test
  measures that a request raised on the edge after ``reg_req`` fell costs no
  cycle.
* The DR35 rule that ``reg_ack`` does not rise at an edge that sees the abort
  reads the bridge's own abort. The port-level part covers only a pixel reset
  whose pin is still low.
* The tests run with no delays, in the project's simulator. Only the locked
  bench runs in Verilator too.
* The run times above were taken with other runs on the machine (load about
  10 on 15 cores).

The register port across both resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-proof-d1`` runs the model checker on D1's register port: both
reset synchronizers, the bridge and the register file
(``eco/c/proof/rht_register_port.sv``), with ``d1/proof/rht_ack_wait_check.sv``
as the checker. The run starts in both resets. After the first step both
resets change freely and act at once, and ``pix_clk`` rises at least twice in
every ``cfg_clk`` period unless the pixel reset is low in it, at any phase.
The host's command is free. The only host rule is the interface's: an edge
may see ``reg_req`` low before the acknowledge only with ``reg_ack`` high or
while the cfg reset is in force. A reset is in force from the fall of its pin
to the second ``cfg_clk`` edge after the pin rises, where the bridge's
synchronizers release it.

Three checks are proved:

* (a) Once a ``cfg_clk`` edge has seen ``reg_ack`` and ``reg_req`` high,
  nothing is issued to the pixel side and the register file makes no access
  until an edge sees ``reg_req`` low, however many pixel or cfg resets fall
  between. The one exception is two resets in force at the same instant,
  after which a request still held is a new access.
* (b) A held request is seen acknowledged (an edge sees ``reg_ack`` high) by
  the 17th ``cfg_clk`` edge after the later of the first edge that sees it
  and the last rise of either reset pin. ``reg_ack`` therefore rises on the
  16th edge at the latest. The worst case is a request held through both
  resets: the abort clears on the 4th edge, the quiet count runs out on the
  8th, the bridge issues on the 9th, the acknowledge is synchronized by the
  12th and ``reg_ack`` rises in DONE on the 16th.
* (c) ``reg_ack`` is low while ``cfg_rst_n`` is low, and from the third
  ``cfg_clk`` edge after ``pix_rst_n`` falls until the abort has ended
  (DR35).

Six more runs show the cases that the checks are about reachable. In each,
one assertion fails where the case is reached:

#. ``reg_ack`` rising on the second edge of a pixel reset, with the pin low.
#. A request acknowledged on the first or second edge of a pixel reset and
   still waiting ten edges after the pin rose (DR30).
#. The wait kept ten edges past a cfg reset alone (DR31).
#. The wait kept past a cfg reset that falls in the abort after a pixel reset.
#. The fast host of DR32: an acknowledge on the first two edges of a pixel
   reset, ``reg_req`` low on the next edge and high on the one after, and that
   new request acknowledged.
#. A held request made a new access by two overlapping resets, and
   acknowledged.

``make port-proof-d1-bad`` passes only when every bad input fails the check
named:

+-----------------------------------------------------------+-------+---------------+
| Bad input                                                 | Check | Failed after  |
+===========================================================+=======+===============+
| D1's RTL without the wait                                 | (a)   | 8 s           |
| (``d1/mutants/bridge_without_wait.patch``)                |       |               |
+-----------------------------------------------------------+-------+---------------+
| The same, no cfg reset, host lowers ``reg_req`` by the    | (a)   | 11 s          |
| eighth edge after ``reg_ack`` rose (DR30)                 |       |               |
+-----------------------------------------------------------+-------+---------------+
| Wait also set when the abort meets DONE, whatever         | (b)   | 7 s           |
| ``reg_req`` does (DR32's hang)                            |       |               |
+-----------------------------------------------------------+-------+---------------+
| Wait not cleared by ``reg_req`` low                       | (b)   | 7 s           |
+-----------------------------------------------------------+-------+---------------+
| Wait set on the edge on which ``reg_ack`` rises           | (b)   | 7 s           |
+-----------------------------------------------------------+-------+---------------+
| Wait cleared by the cfg reset alone (DR31)                | (a)   | 5 s           |
+-----------------------------------------------------------+-------+---------------+
| Wait cleared by the pixel reset alone                     | (a)   | 7 s           |
+-----------------------------------------------------------+-------+---------------+
| Bridge that takes the abort a cycle late                  | (c)   | 4 s           |
+-----------------------------------------------------------+-------+---------------+
| D1 with a bound of 16 edges                               | (b)   | 6 s           |
+-----------------------------------------------------------+-------+---------------+
| D1 with the overlap narrowed to both pins low at once     | (a)   | 5 s           |
+-----------------------------------------------------------+-------+---------------+

The proof took 6 s and the six cases 3 to 5 s each, 34 s for the target.
The bad inputs took 61 s. Each run has a wall budget of 600 s
(``D1_PORT_WALL``). D's RTL is D1's, so the proof holds for D as well.

The first form of the patch set the wait on the edge on which ``reg_ack``
rises. The proof failed (b) on it in 9 s. A cfg reset that falls on that
edge, or anywhere in the cycle after it, clears ``reg_ack`` before a host on
``cfg_clk`` has seen it, returns the bridge to IDLE and leaves the wait set.
A host that holds ``reg_req`` across the cfg reset, as the interface allows,
is then never acknowledged. The patch now sets the wait on an edge that sees
``reg_ack`` high, and the first form is kept as a bad input. In that case the
held request is answered under C's rule: it is issued again with its own tag,
a write is not made twice, a read is made again, and ``reg_ack`` rises again.

The proof rests on:

* the register port's files as D1 builds them, with ``test_mode`` low;
* the clock assumption above (two ``pix_clk`` rises in every ``cfg_clk``
  period outside a pixel reset), on which the bound of 17 edges depends;
* synchronizers with a fixed latency of two edges, as the RTL models them;
* the interface's rule on lowering ``reg_req`` before the acknowledge.

Netlist against D1's RTL
~~~~~~~~~~~~~~~~~~~~~~~~

``make proof-d1`` proves D1's netlist (``D1_NETLIST``, by default
``build/flow_d1/6_final.v``, which is D's) equal to D1's RTL from reset
with ``scan_en`` held at 0, as ``make proof-d`` does for D, with the stages
of ``make synth-d1`` as hints. Registers are matched by behaviour and need
no name map. ``make proof-d1-bad`` proves the same netlist against a copy of
D1's RTL without the wait (``d1/mutants/bridge_without_wait.patch``) and
must find a difference. Both targets have a wall budget of 600 s
(``D1_PROOF_WALL``). While D1 was a metal-only ECO on D, a proof showed D1's
RTL with its wait held clear equal to D's (``wait-clear-proof-d1``, last run
at commit cb99280). D's RTL has the wait now, so that proof no longer
applies and its target is gone.

Weaknesses
~~~~~~~~~~

* The port proof runs on the RTL only, with ``test_mode`` low and
  synchronizers of fixed latency. A synchronizer that resolves one edge late
  moves the bound of (b) by an edge at each crossing.
* (b) holds only while ``pix_clk`` runs at least twice as fast as
  ``cfg_clk`` outside a pixel reset.
* The host may not lower ``reg_req`` before its acknowledge outside a cfg
  reset. Without that rule the proof fails: a request lowered and raised
  again while the bridge is in REQUEST takes the acknowledge of the withdrawn
  one.
* (a) starts from the edge that sees ``reg_ack``, as a host on ``cfg_clk``
  does. A host that reacts to ``reg_ack`` between edges and keeps ``reg_req``
  high sees a second acknowledge after a cfg reset that cut the first one
  short.
* The port proof counts issues, makings and acknowledges. It does not check
  what a read returns or which command is made. ``make tag-abort-proof-d``
  checks those, with the cfg reset inactive after power-up.
* The wait-clear proof shows that the patch changes nothing but the wait. It
  can't tell a right wait from a wrong one, which the port proof covers.
* ``scan_en`` is held at 0 in the netlist proof, so the spare flop's scan
  path is left to the scan shift simulation of ``make checks-d1``.
* Synthesis of D1's RTL warns that the wait's clear is the OR of two
  ``cfg_clk`` register outputs (both reset synchronizers), which could pulse.
  In function both only rise on an edge and fall with their pins, and in test
  mode the bypass multiplexers give the raw pins, so we expect no pulse. No
  proof shows it, since the equivalence runs do not look for glitches on
  clocks and resets.

Known weaknesses
----------------

* The bench cannot see the copy instant or the held ``sof`` pixel inside the
  design, and judges both through the codes and flags alone.
* Not checked: that ``pix_in_ready`` does not depend on ``pix_in_valid``, the
  length of an access, a flag error in the same cycle as its write-one clear,
  and ``scan_out`` (the chains are checked by the scan shift simulation).
* The reset race sweeps only writes, to one register. ``short_reset`` adds
  reads and ``APPLY``, in 7 ns steps and at whatever phase of pix_clk each
  request finds.
* The bench itself judges each access by the register contents and
  ``APPLY_REFUSED`` after it. The access checker counts the makings, but in
  the project's simulator on the RTL only, since a netlist has none of the
  signals that it reads.
* A host that holds ``reg_req`` through a cfg reset gets its access made
  twice (DR18). The bench's host is reset with ``cfg_rst_n``, so no bench run
  does this, and ``make access-cfg-hold`` fails on it as a listed miss.
* The cfg reset runs at 5 ns only in the run with ``+cfg_pulse_ns=5``. In
  mid-traffic it comes only at the 12 offsets of ``reset_cfg``'s cut writes
  and at its one cfg reset with no access in flight. The sweep with no pixel
  traffic steps in 7 ns, so it does not meet every phase of ``pix_clk``.
* Reset placement keeps changes clear of the edges in zero-delay simulation
  only. No run uses cell delays.
* An acknowledge that rises on the first two ``cfg_clk`` edges of a pixel
  reset reports a write that the reset then clears. The interface states this
  window. It cannot be closed while every bridge output changes on
  ``cfg_clk`` (DR10).
* The vectors are written for every ``N_COMB`` from 8 to 12 and take 2.9 MB.
* Mutant 22 is caught from a start of all ones, which is how sign-off runs
  its mutants. From zeros its skid count starts at 0 and it passes, and a
  random start shows it only when the count happens to start at 3.
* The project's simulator ran the bench at 1 ns until the bench set its own
  precision, so the runs of ``make select-checks`` before that ran pix_clk at
  8 ns.
