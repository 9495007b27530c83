Open items
==========

What stays open is listed here: design faults that frozen RTL or layout
keeps, mutant figures below A's, and what a proof or a check rests on or
leaves out. Each item gives its reason and the make target that shows it.
A listed miss stays listed while its cause stays. Where it has a make target
of its own, that target fails on it and is kept out of CI. The README gives
which levels are signed off, from which run.

Release
-------

* Release 1.7 is declared on commit 55d7b4b, whose ``make signoff`` run
  ``release-10`` passed whole (Runs, release-10). The commits after it add
  the proof of mutant 14 and the script that writes a run's sign-off
  excerpts, and change documents and a make comment; no RTL, constraint,
  flow or sign-off file changed, and ``make signoff`` has not run on them.

Open faults
-----------

* DR38. Two resets low at one instant clear the bridge's wait, as power-up
  does, so a host that holds an acknowledged request while a cfg reset
  overlaps a pixel reset gets the access made again on the reset register
  file. This holds at every level, since every level's bridge has the wait.
  The seven-edge host rule stays for that case alone (Interface, Wait after
  an acknowledge). The ``overlap_wait`` group of ``make held-request-d1``
  and ``make held-request-d2`` checks that outcome, and ``make
  port-proof-d1`` proves the port rule with that exception. D's RTL is
  D1's, and C's register port is D's file for file (``make
  tag-abort-proof-d`` compares them). A's bridge, which B and the grade
  share, has no tag and runs only the ``slow_host`` group (``make
  held-request-slow-host-a``), not that group or that proof.
* DR18. In A, B and the grade a host that holds ``reg_req`` through a cfg
  reset gets its access made twice. Their RTL takes only the mends of DR30
  and DR41, so the fault stays open for them, and the integration notes ask
  the chip to reset the host with ``cfg_rst_n`` or drop ``reg_req`` while it
  is low. C removes it (DR19 to DR26), and D, D1 and D2 keep C's fix.
  ``make access-cfg-hold`` fails on it as a listed miss (Runs,
  access-checks). ``make held-request-c`` and ``make held-request-d`` show
  the access made once in C and D.

Mutant figures
--------------

Sign-off draws its mutants against the locked bench only, so each figure
below is a listed miss where a survivor is not caught. The figures are
those of sign-off's mutant check in run ``release-9``.

* A's figure for all modules is 29 of 30, below its 30 of 30 of earlier
  releases; B's and the grade's are the same, on the same RTL. Mutant 14,
  ``u_line_buffer.line_writes is never reset``, survives the bench. The
  control figure is 18 of 20, with 94 and 109 surviving. ``make
  mutant-proofs`` proves 94 and 109 unobservable, and 14 too, on the line
  buffer's reads and controls with the data registers left out of the
  comparison (Runs, mutants). The equivalence checker reported a difference
  on 14 whose cause was not found.
* D's and D1's figures are 29 of 30 over all modules and 17 of 20 on
  control logic. The survivors are C's 29 (24 in D), caught by the
  held-request test, and 104, 92 and 109. ``make mutant-proofs-d`` proves
  92 and 109 unobservable on D, and ``make survivors-d`` shows 24 and 104
  caught, Verification (Derivative D); CI step ``ci-survivors-d`` runs both
  and passed on a clean clone of 7f19484.
* C's figure for all modules is 29 of 30. Mutant 29 (``!ack`` ignored in
  the register file's start) is not equivalent on C. A write's acknowledge
  then shows the written value on ``reg_rdata``, which the interface leaves
  undefined, so the locked bench can't catch it. The held-request test's
  ``first_write`` case and its checker catch it (``make held-request-c``),
  and ``make mutant-proofs-c-bad`` shows the proof of every port output
  failing on it, Verification (Revision C).
* D2's figure is 28 of 30, below D1's 29 of 30, with 17 of 20 on control
  logic. Its added survivor is ``u_regs.entry_color is never reset``, which
  the gates' opening during reset hides (Revision D2 below). ``make
  mutants-d2`` catches all 19 of the patch's own mutants.
* The mutant of the wait that clears it one edge late
  (``wait_cleared_late``) is caught only by the access checker's rule on
  the wait, since at the ports it costs one edge of latency and no test
  measures that (``make mutants-d1``).

Proofs that rest on a model or an argument
------------------------------------------

* D1's register-port proof (``make port-proof-d1``) runs on the RTL with
  ``test_mode`` low, synchronizers of fixed latency and ``pix_clk`` at least
  twice as fast as ``cfg_clk``, on which its bound of 17 edges on the
  acknowledge depends. It counts issues, makings and acknowledges, not what
  a read returns.
* The bridge's wait, at every level, is cleared by the OR of the two reset
  synchronizers' outputs. Both rise only on a ``cfg_clk`` edge and fall with
  their pins, so no pulse is expected, but no proof shows it, and synthesis
  warns of it. The netlist proofs (``make equiv``, ``make proof-c``, ``make
  proof-d``, ``make proof-d1``, ``make proof-d2``) prove the function with
  ``scan_en`` low only.

* D's own mutant ``collision_buffer_only`` is proved equivalent by ``make
  mutant-proof-collision-d`` on a miter of D's pipeline whose register file
  and SRAMs are reduced models, in 46 runs of hand-written lemmas that
  assume one another one clock edge back. That joining argument is ours,
  not checked by the tool. ``make port-compare-d-collision`` shows the
  ports equal in every cycle of 13 runs, Verification (Own mutants of the
  line-buffer patch).
* The proof of the register port across a pixel-reset abort keeps the cfg
  reset inactive after power-up, so a pixel reset that overlaps a cfg reset
  is not covered by it. ``make tag-abort-proof-c`` and ``make
  tag-abort-proof-d`` run it.
* Five of C's own mutants are proved equivalent at the register port by
  ``make mutant-proofs-c``, comparing the register file's makings, one of
  them only under the specification's clock ratio. The step from there to
  the chip's ports is a written argument, because a proof of every output
  gave no answer in 30 minutes. ``fresh_lost_reset`` and mutant 29 are
  caught by checker rules on internal signals (``make held-request-c``).
* DR26, a cfg reset that cuts ``issue`` on a clock edge, is fixed by
  reasoning and was shown only on the review's delay model outside the
  repository. No test of the project's own can show it in zero-delay
  simulation, so no make target shows it. ``make held-request-c`` passes on
  the fixed RTL.
* Sign-off's ``rtl`` comparison rests 150 of 17,708 points on random
  cycles. The project's own proof of the final netlist covers them (``make
  equiv``).

Checks on the RTL alone
-----------------------

* D's bank-boundary test runs on the RTL in the project's simulator at
  8.695 ns only. The copy that selects the bank from ``x[9]`` gives right
  codes on lines of up to 1,025 pixels, where only the test's bank-1 probe
  (at 1,023 and 1,024) or nothing (at 1,025) sees it. ``make
  bank-boundary-d`` runs the test and ``make bank-boundary-broken-d`` its
  broken copies.
* In C a register file that kept only write tags is equal at the ports, so
  only the access checker's assertion on the kept tag catches that broken
  copy (``make held-request-broken``). The held-request test and the checker
  run on the RTL in the project's simulator only (``make held-request-c``).
* The access checker counts the pixel side's makings on the RTL in the
  project's simulator only, because a netlist has none of the signals that
  it reads. The bench itself still judges each access by what it leaves in
  the registers, and the reset placement is derived for zero-delay
  simulation. ``make access-checks`` runs the checker.
* Mutant 22 is caught only from the all-ones start that sign-off uses for
  its mutant runs. From zeros its skid count starts empty and it passes.
  Sign-off's mutant check in ``make ci`` (step ``ci-function``) shows it
  caught.

Layout and hand-off
-------------------

* The flow places the pins from each netlist, so the layouts of release 1.7
  put A's pins, which B, C and the grade keep, and D's, which D1 and D2 keep,
  at other places on the same edges than release 1.6 did (Integration
  notes). A chip floorplan made for release 1.6 must take the new places.
  Keeping a released level's pins would take its pin DEF as an input of the
  flow, as D2 takes D's; no level does that for A or D yet.
* D's base now holds 33 spare groups (462 cells), two fewer grid groups
  than ``d-4``, because the grid leaves out each place that a cluster
  group covers and the clusters moved with the new placement.
* D's spare groups serve the register file's stores only from the 260 um
  grid, up to 290 um away, and the grid groups at the bands' far ends stand
  where no logic is near (Runs, d-4). ``make spare-distance-d`` gives every
  register's distances.

* Density rules are not checked. The block has no metal fill, which is left
  to the chip, and sign-off's runs report density as not checked. No make
  target checks it.
* The grade's functional nets keep the 10% slew margin of design repair,
  which does not by itself keep them 5% inside the 1.0 ns limit, since
  sign-off read functional edges up to 1.19 times the global-route estimate.
  Their worst edge was 0.76 to 0.89 ns on every grade layout measured, and
  0.836 ns on ``g130-route-8``. ``make checks-grade`` fails on any net over
  1.0 ns, and sign-off's electrical check in ``make signoff`` reads the
  worst edge.
* The IR figure assumes chip TopMetal2 straps at 100 um per net, which the
  integration notes state as a requirement. With straps at 200 um the drop
  was 0.225% (Runs, ir-feed). The block keeps the whole 3% per rail, and
  the chip's drop down to its TopMetal2 crossings is the chip's own (DR17).
  ``make power-check`` holds sign-off's feed points to the final DEF, and
  the IR check of ``make signoff`` gives the figure.
* The timing models carry the 5% derates on their checks but not on
  clock-to-output, so the chip must derate the copies' cell delays as the
  integration notes say. The models agree with the block within 6.3 ps.
  ``make handoff`` writes the models and times them against the block.
* The ECO's check times B in the layout tool's timer on sign-off's
  extraction. On ``eco-b-3`` it read setup up to 3.5 ps away from
  sign-off's, hold within 0.2 ps and slew within 0.8 ps, so a result within
  about 4 ps of zero is left to sign-off (Runs, eco-b, eco-check-1). ``make
  eco-check`` runs it.
* A's flow keeps via resistance at a tenth of the kit's, so its slack and
  transitions differ from sign-off's. The hand-off and the ECO read
  sign-off's extraction instead (``make handoff``, ``make eco-check``), and
  ``make path-groups`` and ``make clock-report`` time A on sign-off's
  parasitics. The grade's flow takes the kit's values.

Revision D2
-----------

* ``make rtl-proof-d2`` proves D2's register file equal to D1's with
  ``scan_en`` low and a clock that toggles every step, and assumes that the
  registers without a reset (the command registers and the read-data hold)
  start equal in both. The rest of the block is taken as equal because the
  target checks that every other file is D1's, and that ``regulus_ht.sv``
  differs only by the register file's ``scan_en``. ``make proof-d2`` drops
  the antenna diode on ``pix_rst_n`` and the other cells without outputs
  from its copy of the netlist, and checks no glitch on the gated clocks.
* The gates of the register file's groups with a reset are open while the
  reset is asserted, which silicon does not need. A simulator needs it,
  because the testbench's power-up reset has no falling edge. So the
  working copy takes the staging copy's reset values on every edge of a
  reset, and a mutant that never resets a working-copy register can survive
  sign-off's mutant check.
* The other groups that meet the plan's rule by the workload's figures
  stay ungated (Runs, power-d). The input stage's skid and count and the
  controller's addresses load once a pixel, and the output stage's second
  entry loads only when ``drop_out_ready`` falls, which the workload never
  does.
* CI's D2 lane runs the bench through sign-off's runner and the RTL proof
  against D1 with its bad inputs, and D's lane places D2 with the floorplan
  check and sign-off's early checks. The netlist proof, the port proof, the
  held-request groups, the write and read-back case and the mutants of the
  patch run by hand or in ``make signoff`` (Plan, Checks of D2).

Tests of the mends
------------------

* The ENABLE-fall test (``make enable-fall`` and its level targets) finds
  the edge on which ``ENABLE`` falls from the ports, on the rule that
  ``pix_in_ready`` falls a cycle after it, so a change that moved both alike
  would shift its sweep unseen. It runs on the RTL in the project's
  simulator only, and on the unmended input stage only the drop code shows
  the fault.
* The slow-host group holds the pixel reset's place fixed, 3.3 ns after the
  bridge enters its confirm state, and sweeps the host's hold. A's bridge,
  which B and the grade share, is run through that group only.
* CI holds D1's constraints to its limits on D's placed DEF, which is D1's.
  An early run on D1's synthesized netlist fails the exceptions check on the
  two exceptions of ``scan_out``, which match no path before the chains are
  stitched, although the early check's notes say that unstitched chains
  leave that question unjudged. Run again on commit e2924a7 with sign-off
  1.6d, it failed the same way ("2 of 14 exceptions match no path in any
  mode", the ``set_max_delay`` and ``set_false_path -hold`` to
  ``scan_out[*]``); the netlist drives each ``scan_out`` from a tie cell
  through a buffer. This is the sign-off command's check disagreeing with
  its own notes, and is not worked round. It is not in CI.

The verification notes list further weaknesses of the bench and the tests
(Verification, Known weaknesses, Weaknesses of C's verification,
Weaknesses of D's verification, and D1's Misses of the tests and
Weaknesses), and the integration notes list what the
block's checks leave to the chip (Integration notes, What is not checked).
