# Regulus-HT

Regulus-HT is a six-ink vector error-diffusion halftoner. It turns one
2,048-pixel stripe of C, M, Y, K, light C and light M pixels into 12-bit drop
codes, one pixel every three cycles of a 115 MHz pixel clock, with serpentine
Floyd-Steinberg weights and ten programmable drop combinations. It is one flat
block, `regulus_ht`, in IHP SG13G2 with eight 512x64 SRAMs as ping-pong line
buffers, and the printer controller places it four times.

Three revisions and a speed grade are delivered. A is the routed layout of
the flow, closed to the base limits. B is a hold and transition ECO on A's
routed database for the B stepping (hold uncertainty 60 ps, transition
1.0 ns), with the clock tree, macros, pins, flops and grid frozen. C is a
functional ECO on B's routed database for the C stepping, which makes every
register access exactly once through a cfg reset (DR18), with B's limits,
ports, macros, pins, placement, grid and clock tree (seven new sinks aside).
Its RTL is the released RTL with the patch `eco/c/rtl.patch`. The 130 MHz grade
`regulus_ht_130` is A's RTL built again from synthesis with a 7.692 ns pixel
clock (43.3 Mpixel/s) into A's outline, macros, pins and grid, under B's
limits.

Derivative D, `regulus_ht_d`, is C's function with its line buffers in four
1024x64 SRAMs instead of eight 512x64, built from synthesis into its own
4:1 outline at 53%, 10.9% smaller than A's, under B's limits. Its RTL is C's
with the patch `d/rtl.patch` on the line buffer and the bank wrapper. D is
released in release 1.5, with its outline locked as its die-area goal.

![Routed layout of revision A](runs/routed.png)

Routed layout of revision A (run `rebuild-2`), buffer P0 in the north SRAM strip and P1 in the south.

The grade's routed layout (run `g130-route-8`, same floorplan) is
[runs/routed_130.png](runs/routed_130.png), D's (run `d-3`, two columns of
two SRAMs, drawn without the wires so that its regions, cell groups, macros
and pins show) is [runs/routed_d.png](runs/routed_d.png), and A's placed layout
(run `place-1`) is [runs/placed.png](runs/placed.png).

## Targets of the specification

Figures come from the runs named; `release-2` is the whole sign-off of both
revisions on commit 88498e2 (`release-3` on 4ae3c7b, `release-4` on 00ac660,
`release-5` on af719cd, `release-6` on 9962884 and `release-7` on 7e5e45a
gave the same), whose
layouts are those of `rebuild-2` (A, flow of commit 72ccaa4) and `eco-b-3`
(B). C's figures come from its whole sign-off run `whole-c-1` on layout
`eco-c-4` (Runs, eco-c), on commit 244c6a0. The grade's figures come from its
whole sign-off run `g130-whole-2` on layout `g130-route-8` (Runs, grade-130),
on commit af719cd. D's figures come from its whole sign-off run `whole-d-4`
on its release layout `d-3` (Runs, d-3), on commit 4e4c657. Timing is with extracted parasitics,
5% OCV derates and the specification's uncertainties. The sign-off command's
own bars are listed with release 1.0 in the [release notes](doc/release_notes.rst).

| Target | Specification | A | B | C | 130 MHz grade | D | Run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Throughput | one pixel every 3 cycles | 3.000 cycles a pixel | same RTL | 3.000 | 3.000 at 7.692 ns | 3.000 | bench `workload`, `release-2`, `whole-c-1`, `g130-whole-2`, `whole-d-4` |
| Logic cells | about 32,000, `N_COMB` 8 to 12 | 32,392 at `N_COMB` = 10 | same netlist | B's and 17 cells of the patch | 33,056 | 32,105 | `synth-n10`, 89372e7; `eco-c-4`; grade's synthesis, `synth-d` |
| pix_clk setup, slow corner | 115 MHz (A, B, C, D), 130 MHz (grade), 3% uncertainty | +0.490 ns | +0.520 ns | +0.521 ns | +0.460 ns | +0.748 ns | `release-2`, `whole-c-1`, `g130-whole-2`, `whole-d-4` |
| Hold, fast corner, both modes | 40 ps (A), 60 ps (B, C, grade, D) uncertainty | +0.063 ns | +0.042 ns | +0.041 ns | +0.054 ns | +0.087 ns | `release-2`, `whole-c-1`, `g130-whole-2`, `whole-d-4` |
| Scan shift setup, slow corner | 25 MHz | +9.452 ns | +9.452 ns | +9.451 ns | +9.530 ns | +9.530 ns | `release-2`, `whole-c-1`, `g130-whole-2`, `whole-d-4` |
| Core-net max transition | 1.5 ns (A), 1.0 ns (B, C, grade, D) | worst 1.366 ns | worst 0.962 ns | worst 0.898 ns | worst 0.836 ns | worst 0.880 ns | `release-2`, `whole-c-1`, `g130-whole-2` (electrical), `whole-d-4` |
| Static IR drop, each rail | 3% | 0.127% VDD, 0.098% VSS | 0.128% VDD, 0.099% VSS | 0.128% VDD, 0.099% VSS | 0.06% VDD, 0.03% VSS | 0.032% VDD, 0.028% VSS | `release-2`, `whole-c-1`, `g130-whole-2`, `whole-d-4` |
| Hold buffers | under 8% of cell area | 0.05% | 0.20% | 0.20% | 0.13% | 0.01% | `make checks`, `checks-b`, `checks-c`, `checks-grade`, `checks-d` |
| Utilization | 53% (A, D), beside A's (grade) | 53.6% after global placement | unchanged outline | unchanged outline | 54.0% after global placement, 55.1% final | 54.1% after global placement, 55.3% final | `rebuild-2`, `make checks-grade`, `checks-d` |
| Outline | 4:1, long edges north and south | 3,764.88 x 941.22 um, 3,543,580 um2 | frozen | frozen | A's | 3,553.20 x 888.30 um, 3,156,307.56 um2, within its locked goal | RTL freeze, 77d05dd; `whole-c-1`, `g130-whole-2` (frozen), D's RTL freeze, c2ffe29, `whole-d-4` (goals) |
| Pins | pixels north, drops south, port, clocks and scan west | as specified | frozen | frozen, in B's order | A's, in A's order | as specified, pixel and drop pins at the channel's middle | `release-2`; `whole-c-1` (frozen), `g130-whole-2` (frozen), `floorplan-compare`, `make check-floorplan-d` |
| Macros and grid | Metal5 and TopMetal1 | as specified | frozen | frozen | A's | four 1024x64, as specified, every TopMetal1 strap clear of the Metal5 ends | `release-2`; `whole-c-1` (frozen), `checks-c`, `floorplan-compare`, `whole-d-4` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | frozen | frozen | as specified | as specified | `release-2`, `whole-c-1`, `g130-whole-2` (routing, grid), `whole-d-4` |
| Scan | full scan, four chains | 1,282 / 1,282 / 1,282 / 1,280 flops, shift simulation passes | same chains | 1,289 / 1,282 / 1,282 / 1,280, one clock change at the lockup latch, shift passes | same lengths, shift passes | 1,119 / 1,119 / 1,119 / 1,118 flops, shift passes | `make checks`, `checks-b`, `checks-c`, `checks-grade`, `checks-d` |
| B ECO allowance | at most 1,500 added or resized, 500 moved | | 195 added, 35 resized, 5 moved | | |  | `eco-b-3`, `release-2` (goals) |
| C ECO allowance | at most 200 added or resized, 50 moved | | | 23 added, 1 resized, 0 moved |  | | `eco-c-4`, `whole-c-1` (goals) |
| B equal to A | proved | | equivalent, 28,110 points | | |  | `make equiv-b`, `release-2` |
| C equal to its RTL | proved from reset, `scan_en` low | | | equivalent to the patched RTL; patched RTL with the repeat held low equal to the released RTL |  | | `make proof-c`, `proof-c-released`, `whole-c-1` (equiv) |
| Grade equal to the RTL | proved from reset, `scan_en` low | | | | equivalent |  | `make equiv-130` on `g130-route-8` |
| D equal to its RTL | proved from reset, `scan_en` low | | | | | equivalent; D's RTL equal to C's with the line buffer as a black box | `make proof-d`, `proof-d-c`, `whole-d-4` (equiv) |
| Access held through a cfg reset | made once | made twice (DR18) | made twice (DR18) | made once | made twice (DR18) | made once | `make held-request-c`, `access-cfg-hold`, `held-request-d` |

## Slack by path group

Setup at slow and hold at fast by path group, from `make path-groups` with
sign-off's parasitics: A on `rebuild-2`, the grade on `g130-route-8` (`make
path-groups-130`), D on `d-3` with the parasitics of `whole-d-4` (`make
path-groups-d`). The plan (Sizes and margins) names A's worst path of each
group, Runs (grade-130) the grade's and the plan (Derivative D) D's.

| Group | A setup (ns) | A hold (ns) | Grade setup (ns) | Grade hold (ns) | D setup (ns) | D hold (ns) |
| --- | --- | --- | --- | --- | --- | --- |
| Loop stage L1 | +1.367 | +0.136 | +0.721 | +0.195 | +1.038 | +0.191 |
| Loop stage L2 | +1.255 | +0.148 | +0.511 | +0.189 | +0.826 | +0.143 |
| Loop stage L3 | +1.056 | +0.237 | +0.460 | +0.209 | +0.874 | +0.211 |
| SRAM read capture | +1.163 | +2.079 | +0.513 | +2.076 | +0.806 | +2.335 |
| SRAM address and data, into the falling-edge registers (half cycle) | +0.489 | +4.492 | +0.552 | +4.031 | +0.991 | +4.544 |
| Falling-edge registers to the SRAM (half cycle) | +1.467 | +4.070 | +1.919 | +3.545 | +1.502 | +4.153 |
| Pixel ports | +1.552 | +0.111 | +0.761 | +0.085 | +1.506 | +0.086 |
| Drop ports | +2.313 | +0.149 | +1.496 | +0.096 | +1.495 | +0.135 |
| Register port | +7.616 | +0.090 | +7.276 | +0.054 | +6.988 | +0.112 |
| Crossings | +7.347 | +0.127 | +6.288 | +0.093 | +7.202 | +0.140 |
| Recovery and removal | +0.756 | +0.316 | +0.967 | +0.290 | +0.746 | +0.228 |
| Recovery into the falling-edge bank enables (half cycle) | | | +0.967 | +4.194 | +1.244 | +4.732 |
| Recovery into every other register | | | +1.192 | +0.290 | +0.746 | +0.228 |
| Scan data pins | +1.001 | +0.063 | +0.806 | +0.074 | +1.076 | +0.087 |

C's setup and hold by path group are those of B within 7 ps, but for the
register port's hold (+0.052 ns) and the removal into the bridge's new
registers (+0.269 ns), and its clock insertion and skew are B's but for
cfg_clk's skew (0.015 ns at slow against 0.009 ns), Runs (eco-c).

D's SRAM read capture keeps +0.806 ns with each SRAM clock pin 0.443 to
0.462 ns ahead of its capture registers at slow, and the half-cycle bank
inputs +0.991 ns, so neither of the plan's fallbacks was taken. Its
pixel-clock skew is 0.209 ns at slow and 0.125 ns at fast over the
registers, within the tree's 0.3 ns (`make clock-report-d`). Its worst setup
path is a recovery check into a distance unit.

Pixel-clock skew over the registers in A is 0.277 ns at slow and 0.156 ns at
fast against the tree's target of 0.3 ns (`make clock-report` on
`rebuild-2`). The grade has 0.206 ns at slow and 0.124 ns at fast, with
every SRAM clock pin at least 0.277 ns ahead of its capture registers
against the plan's 0.2 ns (`make clock-report-130` on `g130-route-8`). The
release notes give the insertion delays.

## Status

Signed off: revisions A, B and C, the 130 MHz grade and derivative D, each by
a whole sign-off run under the release bars that ended in `SIGNOFF PASS`,
with every own check passed (`release-7` for release 1.5, on commit
7e5e45a). A and B were signed off in every release since 1.0
(`release-2` to `release-6`), the grade since release 1.3 and C since
release 1.4. D's whole run `whole-d-4` on its release layout `d-3` recorded
its figures, with its die-area goal passing. A, B, C and the grade rebuild
byte for byte as released (DEF sha256 e54eca16..., 0f943ec6..., 07e316c1...
and a45cb302...). CI on a clean clone of
9278f76, after the release run's commit, passed 33 of 33 steps in 1,068 s.

The work closed in each release is listed in the release notes.

Open, or not checked:

* A host that holds `reg_req` for eight or more `cfg_clk` edges after an
  acknowledge on the first two edges of a pixel reset gets its access made
  again on the reset register file (DR30), in every level by reading and in
  C and D by proof. Every RTL is frozen, so the fault stays open, and the
  interface and integration notes ask the host to lower `reg_req` within
  seven edges. `make held-request-slow-host` fails on it as a listed miss.
* D's sign-off mutant figures are 29 of 30 over all modules and 17 of 20 on
  control logic, below A's 30 of 30 and 18 of 20, a listed miss with the
  bench locked. Of the four survivors, A's 109 and 94 (92 in D) are proved
  unobservable on D, and C's 29 (24 in D) and 104 are caught by the
  held-request test, which the locked bench is not (Verification,
  Derivative D).
* D's own mutant `collision_buffer_only` is proved equivalent by `make
  mutant-proof-collision-d` on a miter of D's pipeline whose register file
  and SRAMs are reduced models, in 46 runs of hand-written lemmas that
  assume one another one clock edge back. That joining argument is ours,
  not checked by the tool (Verification, Derivative D).
* D's bank-boundary test runs on the RTL in the project's simulator at
  8.695 ns only, and the copy that selects the bank from `x[9]` gives right
  codes on lines of up to 1,025 pixels, where only the test's bank-1 probe
  (at 1,023 and 1,024) or nothing (at 1,025) sees it.
* The proof of the register port across a pixel-reset abort keeps the cfg
  reset inactive after power-up, so a pixel reset that overlaps a cfg reset
  is not covered by it.
* Density rules are not checked. The block has no metal fill, which is left
  to the chip.
* In A, B and the grade a host that holds `reg_req` through a cfg reset gets
  its access made twice (DR18). Their RTL and layouts are frozen, so the fault
  stays open for them, and the integration notes ask the chip to reset the
  host with `cfg_rst_n` or drop `reg_req` while it is low. `make
  access-cfg-hold` fails on it as a listed miss (Runs, access-checks). C
  removes it (DR19 to DR26), and the grade takes the patch at its next build.
* C's mutant figure for all modules is 29 of 30, below A's 30 of 30. Mutant
  29 (`!ack` ignored in the register file's start) is not equivalent on C:
  a write's acknowledge then shows the written value on `reg_rdata`, which
  the interface leaves undefined, so the locked bench can't catch it. The
  held-request test's `first_write` case and its checker catch it
  (Verification, Revision C).
* DR26, a cfg reset that cuts `issue` on a clock edge, is fixed by reasoning
  and was shown only on the review's delay model outside the repository. No
  test of the project's own can show it in zero-delay simulation.
* In C a register file that kept only write tags is equal at the ports, so
  only the access checker's assertion on the kept tag catches that broken
  copy. The held-request test and the checker run on the RTL in the project's
  simulator only.
* Four of C's own mutants are proved equivalent at the register port under
  the specification's clock ratio, comparing the register file's makings,
  and the step from there to the chip's ports is a written argument.
  `fresh_lost_reset` and mutant 29 are caught by checker rules on internal
  signals.
* The grade's functional nets keep the 10% slew margin of design repair,
  which does not by itself keep them 5% inside the 1.0 ns limit, since
  sign-off read functional edges up to 1.19 times the global-route estimate.
  Their worst edge was 0.76 to 0.89 ns on every grade layout measured, and
  0.836 ns on `g130-route-8`.
* The IR figure assumes chip TopMetal2 straps at 100 um per net, which the
  integration notes state as a requirement. With straps at 200 um the drop
  was 0.225% (Runs, ir-feed). The block keeps the whole 3% per rail, and the
  chip's drop down to its TopMetal2 crossings is the chip's own (DR17).
* The timing models carry the 5% derates on their checks but not on
  clock-to-output, so the chip must derate the copies' cell delays as the
  integration notes say. The models agree with the block within 6.3 ps.
* Sign-off's `rtl` comparison rests 150 of 17,708 points on random cycles.
  The project's own proof of the final netlist covers them.
* Mutant 22 is caught only from the all-ones start that sign-off uses for its
  mutant runs.
* The access checker counts the pixel side's makings on the RTL in the
  project's simulator only. The bench itself still judges each access by
  what it leaves in the registers, and the reset placement is derived for
  zero-delay simulation.
* The ECO's check times B in the layout tool's timer on sign-off's
  extraction. On `eco-b-3` it read setup up to 3.5 ps away from sign-off's,
  hold within 0.2 ps and slew within 0.8 ps, so a result within about 4 ps
  of zero is left to sign-off (Runs, eco-b, eco-check-1).
* A's flow keeps via resistance at a tenth of the kit's, so its slack and
  transitions differ from sign-off's. The hand-off and the ECO read
  sign-off's extraction instead. The grade's flow takes the kit's values.

## Release 1.5

Release 1.5 is commit 7e5e45a. It releases derivative D from its
release layout `d-3`, with its outline of 3,553.20 x 888.30 um
(3,156,307.56 um2) locked as its die-area goal, and leaves A, B, C and the
130 MHz grade as they were, byte for byte. `d-3` is the first pass `d-1`'s
placement, which measured the larger margin in every group that limits D
(DR28, as measured), rebuilt from the committed files with the grid's
TopMetal1 straps moved clear of the Metal5 ends, so no strap overlap is
left without a via (Runs, d-3). D's whole run `whole-d-4` ended in
`SIGNOFF PASS` with the goal passing and recorded its figures. The register
port's tag across a pixel-reset abort is settled by proof in C and D, and
that proof found DR30, which stays open. `make signoff
SIGNOFF_ARGS=--release` on a fresh clone signed off A, B, C, the grade and
D, each with `SIGNOFF PASS`, and passed every own check, in 73 minutes from
the clone (Runs, release-7). Later commits add only records, documents and
the targets and the proof of D's own mutant `collision_buffer_only`, now
proved equivalent.
Earlier releases are in the [release notes](doc/release_notes.rst).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs five lanes side by side. The first runs the model's self-test,
checks the committed vectors against the model, sign-off's function checks
(lock, design, bench, coverage, mutants), the bench in both simulators and
the mutant proofs. The second builds A through placement with the floorplan
and early checks and on to GDS, proves the final netlist equal to the RTL,
and runs the own checks, the hand-off views, sign-off's layout checks (all
but DRC, LVS and gate-level simulation) and the path-group and clock reports.
The third builds B by the ECO, judges its timing and limits on sign-off's
extraction, and runs its proof against A, its own checks and sign-off's
layout checks with the frozen comparison. Beside it, the 130 MHz grade runs
its bench at 7.692 ns, is placed with its own settings, and gets sign-off's
early checks, the floorplan comparison with A and scan shift through its four
chains. The function lane also runs the bench in both simulators at 7.692 ns
and the register access checks at both periods. The fourth applies C's patch,
runs sign-off's bench on C's RTL, the access checks of C at both periods, the
held-request test and its broken copies, and the proof of the patched RTL
against the released RTL. After B, the third lane builds C by its ECO on B's
layout and runs sign-off's early checks on C's final DEF. The fifth applies
D's patch, runs sign-off's bench on D's RTL, the bench in both simulators
and the bank-boundary test with its broken copies, and places D with the
floorplan check and sign-off's early checks, and proves or catches
sign-off's surviving mutants of D. The fourth lane also runs the
late-host case of C's checker and the proofs of C's equivalent own mutants.

    make signoff

rebuilds A, B, C, the 130 MHz grade and D from a clean checkout, runs the
whole sign-off of each and the own checks on each (for B its proof against
A, for C its proof against the patched RTL and `make checks-c`, for the grade
its clock report, for D its proof against its RTL and `make checks-d`), and
passes only if all five pass. It took 73 minutes from the clone in run
`release-7` (with `--release`, which leaves the kit's extra DRC rules out),
60 of them for sign-off and the own checks of the five levels.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make eco`, `make gds-b`, `make picture`,
`make check-floorplan`, `make equiv`, `make equiv-b`, `make checks`,
`make checks-b`, `make path-groups`, `make clock-report`, `make handoff`,
`make handoff-b`, `make proof-retime`, `make mutant-proofs`,
`make select-checks`, `make access-checks`, `make access-checks-broken`,
`make eco-check`, for C `make c-rtl`, `make synth-c`, `make eco-c`,
`make gds-c`, `make picture-c`, `make proof-c`, `make proof-c-released`,
`make proof-c-bad`, `make checks-c`, `make handoff-c`, `make access-checks-c`,
`make held-request-c`, `make held-request-broken`, `make bench-c`,
`make bench-c-netlist`, `make mutants-c`, `make bench-sims` (`BENCH_PERIOD=7.692` for the grade's
period), `make race-repro`, and `make access-cfg-hold`, a listed miss that
fails on DR18. Any target with `-130` appended runs with the 130 MHz
grade's settings into `build/flow_130` (`make gds-130`, `make handoff-130`,
`make equiv-130 EQUIV_NETLIST=build/flow_130/6_final.v`,
`make path-groups-130`, `make clock-report-130`), and `make checks-grade`
and `make floorplan-compare` check the grade against A. For D: `make d-rtl`,
`make synth-d`, and any flow or check target with `-d` appended runs with
D's settings into `build/flow_d` (`make gds-d`, `make check-floorplan-d`,
`make handoff-d`, `make path-groups-d`, `make routed-picture-d`), besides
`make checks-d`, `make proof-d`, `make proof-d-c`, `make proof-d-bad`,
`make bench-d`, `make bench-d-netlist`, `make access-checks-d`,
`make held-request-d`, `make held-request-broken-d`, `make mutants-d`,
`make bank-boundary-d`, `make bank-boundary-broken-d`, `make mutant-proofs-d`,
`make mutant-proofs-d-bad` and `make survivors-d`; for C also
`make mutant-proofs-c`, `make mutant-proofs-c-bad`,
`make held-request-late-host`, `make tag-abort-proof-c`,
`make tag-abort-proof-c-bad` and `make tag-abort-proof-d`, and the listed
miss `make held-request-slow-host`; for D's survivor also
`make port-compare-d-collision`, `make port-compare-d-collision-bad`,
`make mutant-proof-collision-d` and
`make mutant-proof-collision-d-bad`.

## Tools

The project needs the installed `signoff` command, which is its sign-off.
Only a `SIGNOFF PASS` of that command on a whole run counts as sign-off. It
also needs the IHP SG13G2 PDK under `$PDK_ROOT`. Synthesis, place and route,
simulation and equivalence run through the make variables of
`tools/tools.mk`, and the notes in `tools/` name the tools, their versions
and which one runs each step. OpenROAD draws the pictures, extracts the
hand-off parasitics and times the B readiness count, KLayout merges the GDS,
SymbiYosys proves the select's retiming, mutant 94 (and its copy 92 in D)
and C's own equivalent mutants, and the bench runs in
Verilator as sign-off runs it as well as in the project's simulator.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | plan and specification, interface, design review, verification and integration notes, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench and its generated vectors |
| `tests/mutants/` | mutant patches and proof harnesses |
| `model/` | reference model, vector generator, model self-test |
| `constraints/` | one SDC per mode, for A, B, C, the 130 MHz grade and D |
| `flow/` | layout scripts by stage and their settings (`config.mk` for A, `config_130.mk` for the grade, `config_d.mk` for D) |
| `eco/` | the B stepping's ECO stage; `eco/c/` the C stepping's RTL patch, ECO stages, tests, broken copies and proof inputs |
| `signoff/` | sign-off configurations of A, B, C, the grade and D and the specification's limits |
| `d/` | derivative D's RTL patch, make targets, model list, bank-boundary test, broken copies, mutants and proof inputs |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks and reports on the layout |
| `proof/` | the retiming proof's first stage split |
| `handoff.mk` | hand-off views for chip integration |
| `grade_130.mk`, `design_130.json` | the 130 MHz grade's make targets and design file |
| `design_c.json`, `design_d.json` | the design files of revision C and derivative D, naming their patched RTL |
| `tools/` | tool-specific scripts, make includes and notes |
