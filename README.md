# Regulus-HT

Regulus-HT is a six-ink vector error-diffusion halftoner. It turns one
2,048-pixel stripe of C, M, Y, K, light C and light M pixels into 12-bit drop
codes, one pixel every three cycles of a 115 MHz pixel clock, with serpentine
Floyd-Steinberg weights and ten programmable drop combinations. It is one flat
block, `regulus_ht`, in IHP SG13G2 with eight 512x64 SRAMs as ping-pong line
buffers, and the printer controller places it four times.

Two revisions and a speed grade are delivered. A is the routed layout of the
flow, closed to the base limits. B is a hold and transition ECO on A's routed
database for the B stepping (hold uncertainty 60 ps, transition 1.0 ns), with
the clock tree, macros, pins, flops and grid frozen. The 130 MHz grade
`regulus_ht_130` is A's RTL built again from synthesis with a 7.692 ns pixel
clock (43.3 Mpixel/s) into A's outline, macros, pins and grid, under B's
limits.

![Routed layout](runs/routed.png)

The picture shows the routed layout of A (run `rebuild-2`): the north SRAM
strip (buffer P0), the south strip (P1), the logic band between them and the
loop cluster in the center channel. The placed layout of run `place-1` is in
`runs/placed.png`.

![Routed layout of the 130 MHz grade](runs/routed_130.png)

The routed layout of the 130 MHz grade (run `g130-route-4`), in the same
floorplan.

## Release 1.2

Release 1.2 is commit 00ac660. It adds the 130 MHz grade `regulus_ht_130`
and leaves A and B as they were: the flow's new steps are settings that A's
configuration leaves off, and A and B rebuild to the same DEFs byte for byte
(e54eca16..., 0f943ec6...). The grade is A's RTL with `pix_clk` at 7.692 ns,
built from synthesis into A's outline, macros, pins and grid under B's
limits, with its own constraints, settings, sign-off configuration, own
checks and hand-off views (`make gds-130`, `make handoff-130`).

`make signoff SIGNOFF_ARGS=--release` on a fresh clone of 00ac660 signed off
A and B, each with `SIGNOFF PASS`, and passed every own check on all three,
in 42 minutes from the clone (run `release-4`). The grade ended in `SIGNOFF
FAIL` under the release bars, which allow nothing open: the locked bench's
`short_reset` run fails at 7.692 ns on its own stimulus guard, and coverage,
mutants and gate-level simulation rerun it. Every other check of the grade
passed, with setup +0.164 ns and hold +0.047 ns. Its whole run without the
release bars (`g130-whole-1`, with the kit's extra DRC rules) ended in
`SIGNOFF OPEN` on those four items alone. So release 1.2 delivers the grade
as not signed off, and the make target ends with `Not passed:
sign-off-130`. The printed lines are in Runs (release-4).

CI on a clean clone of 00ac660: 22 of 22 steps in 838 s, beside `release-4`.

## Release 1.1

Release 1.1 is commit 4ae3c7b. It leaves the RTL, the constraints and both
layouts of release 1.0 as they were (A's DEF sha256 e54eca16..., B's
0f943ec6...), and changes the bench, the interface and the ECO's own check:

* The `reset_race` miss was the bench's. It set no time precision, and the
  project's simulator ran it at 1 ns, which put the pixel reset on a
  `cfg_clk` edge. The bench now sets its own precision, fails a reset on a
  clock edge, and passes every run in both simulators with the same lines.
* The new bench run `short_reset` runs pixel resets of 5 ns and of one, two
  and three `cfg_clk` cycles over a write, a read and an `APPLY`. Every
  outcome matches the interface, which now states the minimum reset pulse and
  what a host's driver must do after a pixel reset. No design fault was
  found, so there is no C stepping.
* The ECO judges B on sign-off's extraction at every corner and stops on any
  miss.

`make signoff SIGNOFF_ARGS=--release` on a fresh clone of 4ae3c7b rebuilt
both layouts byte for byte and signed off A and B, each with `SIGNOFF PASS`,
with every own check passed (run `release-3`, 34 minutes from the clone, 27
of them for sign-off and checks). The printed lines are in Runs (release-3).
The figures below are those of `release-2`, which `release-3` repeated.

## Release 1.0

Release 1.0 is the design at commit 88498e2; later commits add only run
records and documents, which the build does not read. `make signoff
SIGNOFF_ARGS=--release` on a fresh clone of that commit rebuilt A from the
RTL and B by the ECO on A's database, ran the whole sign-off of both under the
release bars and the project's own checks on both, and proved B equal to A
(run `release-2`, 28 minutes from the clone, 23 of them for sign-off and
checks). Both runs ended in `SIGNOFF PASS`, and every own check passed. The
figures of the `record` check were written beforehand by `--record` runs of
their own on the same layouts (`record-a`, `record-b`), since sign-off takes
no `--record` together with `--release`. At a release of over 10,000 cells
sign-off leaves the kit's extra DRC rules out; the whole runs `whole-a` and
`whole-b`, with `--record`, add them and also passed. The printed lines are in Runs (release-2).

Delivered for each revision: the GDS, abstract LEF, Liberty at slow, typical
and fast, netlist, SPEF for each corner and SDC for both modes (`make
handoff`, `make handoff-b`), the ECO stage (`eco/`), the equivalence and
timing reports and the run records in `runs/`. What stays open is listed under
Status below.

## Targets of the specification

Figures come from the runs named; `release-2` is the whole sign-off of both
revisions on commit 88498e2 (`release-3` on 4ae3c7b gave the same), whose layouts are those of `rebuild-2`
(A, flow of commit 72ccaa4) and `eco-b-3` (B). The grade's figures come from
its whole sign-off run `g130-whole-1` on layout `g130-route-4` (Runs,
grade-130). Timing is with extracted parasitics, 5% OCV derates and the
specification's uncertainties.

| Target | Specification | A | B | 130 MHz grade | Run |
| --- | --- | --- | --- | --- | --- |
| Throughput | one pixel every 3 cycles | 3.000 cycles a pixel | same RTL | 3.000 at 7.692 ns | bench `workload`, `release-2`, `g130-whole-1` |
| Logic cells | about 32,000, `N_COMB` 8 to 12 | 32,392 at `N_COMB` = 10 | same netlist | 33,056 | `synth-n10`, 89372e7; grade's synthesis |
| pix_clk setup, slow corner | 115 MHz (A, B), 130 MHz (grade), 3% uncertainty | +0.490 ns | +0.520 ns | +0.164 ns | `release-2`, `g130-whole-1` |
| Hold, fast corner, both modes | 40 ps (A), 60 ps (B, grade) uncertainty | +0.063 ns | +0.042 ns | +0.047 ns | `release-2`, `g130-whole-1` |
| Scan shift setup, slow corner | 25 MHz | +9.452 ns | +9.452 ns | +9.505 ns | `release-2`, `g130-whole-1` |
| Core-net max transition | 1.5 ns (A), 1.0 ns (B, grade) | worst 1.366 ns | worst 0.962 ns | within 1.0 ns | `release-2`, `g130-whole-1` (electrical) |
| Static IR drop, each rail | 3% | 0.127% VDD, 0.098% VSS | 0.128% VDD, 0.099% VSS | 0.19% VDD, 0.09% VSS | `release-2`, `g130-whole-1` |
| Hold buffers | under 8% of cell area | 0.05% | 0.20% | 0.30% | `make checks`, `checks-b`, `checks-grade` |
| Utilization | 53% (A), beside A's (grade) | 53.6% after global placement | unchanged outline | 54.0% after global placement, 55.1% final | `rebuild-2`, `make checks-grade` |
| Outline | 4:1, long edges north and south | 3,764.88 x 941.22 um, 3,543,580 um2 | frozen | A's | RTL freeze, 77d05dd; `g130-whole-1` (frozen) |
| Pins | pixels north, drops south, port, clocks and scan west | as specified | frozen | A's, in A's order | `release-2`; `g130-whole-1` (frozen), `floorplan-compare` |
| Macros and grid | Metal5 and TopMetal1 | as specified | frozen | A's | `release-2`; `floorplan-compare` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | frozen | as specified | `release-2`, `g130-whole-1` (routing, grid) |
| Scan | full scan, four chains | 1,282 / 1,282 / 1,282 / 1,280 flops, shift simulation passes | same chains | same lengths, shift passes | `make checks`, `checks-b`, `checks-grade` |
| B ECO allowance | at most 1,500 added or resized, 500 moved | | 195 added, 35 resized, 5 moved | | `eco-b-3`, `release-2` (goals) |
| B equal to A | proved | | equivalent, 28,110 points | | `make equiv-b`, `release-2` |
| Grade equal to the RTL | proved from reset, `scan_en` low | | | equivalent | `make equiv-130` on `g130-route-4` |

## Bars of the sign-off command

These are the `signoff` command's own limits, not the specification's.

| Bar | Limit | A | B | Run |
| --- | --- | --- | --- | --- |
| Clock slew at the typical corner | 150 ps | 121.4 ps | 121.4 ps | `release-2` |
| Port-register skew, pix_clk | 3% of the period or 500 ps (with macros) | 0.103 ns | 0.103 ns | `release-2` |
| DRC, LVS, antennas | no marker, no fault | 0 markers, 0 faults, 0 nets | 0 markers, 0 faults, 0 nets | `release-2` |
| Line and branch coverage | 90% | 100% and 100% | same bench | `release-2` |
| Mutants caught | the command's bars | 100%, control logic 90% (18 of 20) | 100%, 90% | `release-2` |

## Slack by path group and clock skew

Setup at slow and hold at fast by path group, from `make path-groups` with
sign-off's parasitics: A on `rebuild-2`, the grade on `g130-route-4` (`make
path-groups-130`). The plan (Sizes and margins) names A's worst path of each
group, and Runs (grade-130) the grade's.

| Group | A setup (ns) | A hold (ns) | Grade setup (ns) | Grade hold (ns) |
| --- | --- | --- | --- | --- |
| Loop stage L1 | +1.367 | +0.136 | +0.660 | +0.226 |
| Loop stage L2 | +1.255 | +0.148 | +0.471 | +0.160 |
| Loop stage L3 | +1.056 | +0.237 | +0.163 | +0.187 |
| SRAM read capture | +1.163 | +2.079 | +0.365 | +2.032 |
| SRAM address and data, into the falling-edge registers (half cycle) | +0.489 | +4.492 | +0.585 | +4.019 |
| Falling-edge registers to the SRAM (half cycle) | +1.467 | +4.070 | +1.767 | +3.517 |
| Pixel ports | +1.552 | +0.111 | +0.766 | +0.129 |
| Drop ports | +2.313 | +0.149 | +1.294 | +0.116 |
| Register port | +7.616 | +0.090 | +7.252 | +0.047 |
| Crossings | +7.347 | +0.127 | +5.851 | +0.161 |
| Recovery and removal | +0.756 | +0.316 | +0.823 | +0.284 |
| Recovery into the falling-edge bank enables (half cycle) | | | +0.823 | +4.176 |
| Recovery into every other register | | | +1.064 | +0.284 |
| Scan data pins | +1.001 | +0.063 | +0.782 | +0.080 |

A's worst hold path is a scan step (`g_unit[2]` `candidate[2]` to
`u_input_stage.base_sof`): the library's checks at the scan data pin carry no
condition, so the timer checks it in `func` too, where it carries nothing.
The grade's is the register port's input `reg_req`.

Pixel-clock skew over the registers is 0.277 ns at slow and 0.156 ns at fast
in A against the tree's target of 0.3 ns (`make clock-report` on `rebuild-2`;
sign-off's `clock_skew_ns` reads 0.279 ns). Mean insertion delay is 2.72 ns
(slow) and 1.12 ns (fast) for pix_clk and 2.60 and 1.10 ns for cfg_clk. The
grade misses that target: 0.340 ns at slow and 0.202 ns at fast (`make
clock-report-130`; sign-off's `clock_skew_ns` reads 0.386 ns), with 0.203 ns
on the loop's paths. Its mean insertion delay is 2.65 and 1.09 ns for
pix_clk and 2.66 and 1.12 ns for cfg_clk, and its SRAM clock pins arrive
0.27 ns ahead of the registers at slow.

## Status

Signed off: revisions A and B, each by a whole sign-off run under the release bars that ended in `SIGNOFF PASS` (`release-2` for release 1.0, `release-3` for release 1.1, `release-4` for release 1.2), with every own check passed. Only a `SIGNOFF PASS` of the sign-off command on a
whole run counts as sign-off.

Not signed off: the 130 MHz grade. Its whole run `g130-whole-1` ended in
`SIGNOFF OPEN`, and `release-4` under the release bars in `SIGNOFF FAIL` on
the same items. Every layout, timing, logic and deck check passed, and the
only open items are the bench's `short_reset` run and the three checks that
rerun it (coverage, mutants, gate-level simulation), listed in `tb/pending`.
That run's sweep puts a pixel reset on a rising `pix_clk` edge at 7.692 ns,
and the bench's own guard then fails it; every access outcome matched the
interface. The bench is locked, so the grade stays open until the bench
changes (Runs, grade-130, The bench at 7.692 ns).

Closed:

* Specification, interface and review table (`doc/`), bit-exact model and
  vectors (`model/`, `tests/cases/`).
* Full RTL at `N_COMB` = 10 (`rtl/`), frozen at commit 3fe500e, and the
  self-checking testbench (`tb/`), with assertions on the retimed select's
  quiet period (R2). The bench passes every run in the project's simulator
  and in Verilator and prints the same lines in both (`make bench-sims`).
* The `reset_race` miss of release 1.0. The bench set no time precision, so
  the project's simulator ran it at its default of 1 ns, where the pixel
  reset fell on a `cfg_clk` edge in 12 of 240 iterations and the bench
  counted that edge on the other side of the fall from the design. The
  design was not at fault. The bench now sets 1 ps and fails any reset that
  changes on a clock edge (verification notes, The reset race in two
  simulators; Runs, reset-race).
* Short pixel resets. The bench run `short_reset` sweeps resets of 5 ns and
  of one, two and three `cfg_clk` cycles over a write, a read and an `APPLY`,
  and every outcome matches the interface, which now states the 5 ns minimum
  pulse and what a host's driver must do after a pixel reset. No design
  fault was found, so there is no C stepping.
* Constraints for `func` and `shift`, for A and for B (`constraints/`). Each
  timing exception has its reason, and none covers a path inside one clock
  (Runs, exceptions).
* The flow from synthesis to GDS (`flow/`), with a clock tree balanced over
  its gated branches, and the B ECO as a make stage on A's database (`eco/`),
  whose last step times B at every corner on sign-off's extraction and stops
  on any miss (Runs, eco-b, eco-check-1).
* The project's own checks (`scripts/`) on both revisions: scan shift through
  all four chains, unknown outputs after reset, hold-buffer share, B
  readiness on A and B's limits on B, utilization, the power sources, and the
  comparison of B's macros, registers and grid with A's.
* Proof of B against A, mutant survivors 94 and 109 proved unobservable and
  22, 29 and 95 caught by the bench (Runs, mutants).
* Hand-off views of both revisions and the integration notes.
* The 130 MHz grade (`make gds-130`): its own design file, constraints by
  mode, settings and sign-off configuration; A's outline, macros, pins and
  grid (floorplan comparison and sign-off's frozen check); timing met in both
  modes at every corner (setup +0.164 ns, hold +0.047 ns at 60 ps), the
  reset split by endpoint edge with a branch of its own for the falling-edge
  bank enables (DR15), the bank inputs closed without the RTL fallback (DR16),
  IR 0.19% with the chip's stated feed (DR17), its final netlist proved equal
  to the RTL, its own checks, hand-off views and the integration notes'
  section on it. A and B rebuild byte for byte with the shared scripts.

Open, or not checked:

* Density rules are not checked (the block has no metal fill; fill is left to
  the chip).
* The grade is open on the locked bench's `short_reset` run, with coverage,
  mutants and gate-level simulation, which rerun it (`tb/pending`). Its
  coverage and mutants are therefore not counted at 7.692 ns; the RTL is
  A's, whose coverage and mutants pass.
* The grade's pixel-clock skew is 0.340 ns at slow (sign-off reads 0.386 ns)
  against the tree's 0.3 ns target, so `make clock-report-130` fails. Timing
  is met with it. 166 free flops of the register file sit one buffer level
  deeper than the rest, and two trials that let late groups tap earlier nets
  made the skew worse (Runs, grade-130).
* Two of the grade's SRAM clock pins stay 0.03 and 0.04 ns behind their
  0.2 ns lead over the capture registers.
* The grade's `scan_en` and `test_mode` trees are repaired only on
  placement estimates, since both modes hold them constant. Sign-off read
  1.001 ns on the `scan_en` tree with a 10% margin (`g130-route-3`), and with
  25% the worst edge of the block is 0.995 ns, on the `test_mode` tree.
* The IR figure assumes chip TopMetal2 straps at 100 um per net, which the
  integration notes state as a requirement. With straps at 200 um the drop
  was 0.225% (Runs, ir-feed). The block keeps the whole 3% per rail, and the
  chip's drop down to its TopMetal2 crossings is the chip's own (DR17).
* The timing models carry the 5% derates on their checks but not on
  clock-to-output, so the chip must derate the copies' cell delays as the
  integration notes say. The models agree with the block within 6.3 ps.
* Sign-off's `rtl` comparison rests 150 of 17,708 points on random cycles; the
  project's own proof of the final netlist covers them.
* Mutant 22 is caught only from the all-ones start that sign-off uses for its
  mutant runs.
* The bench cannot see that the pixel side made an access twice around a
  short pixel reset, and judges each access by what it leaves in the
  registers. The cfg reset is not run at its 5 ns minimum.
* The ECO's check times B in the layout tool's timer on sign-off's
  extraction. On `eco-b-3` it read setup up to 3.5 ps away from sign-off's,
  hold within 0.2 ps and slew within 0.8 ps, so a result within about 4 ps
  of zero is left to sign-off (Runs, eco-b, eco-check-1).
* A's flow keeps via resistance at a tenth of the kit's, so its slack and
  transitions differ from sign-off's. The hand-off and the ECO read
  sign-off's extraction instead. The grade's flow takes the kit's values.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs three lanes side by side. The first runs the model's self-test,
checks the committed vectors against the model, sign-off's function checks
(lock, design, bench, coverage, mutants), the bench in both simulators and
the mutant proofs. The second
builds A through placement with the floorplan and early checks and on to GDS,
proves the final netlist equal to the RTL, and runs the own checks, the
hand-off views, sign-off's layout checks (all but DRC, LVS and gate-level
simulation) and the path-group and clock reports. The third builds B by the
ECO, judges its timing and limits on sign-off's extraction, and runs its
proof against A, its own checks and sign-off's layout checks with the frozen
comparison. Beside it, the 130 MHz grade runs its bench at 7.692 ns, is
placed with its own settings, and gets sign-off's early checks, the
floorplan comparison with A and scan shift through its four chains. Its
bench step passes with the `short_reset` run open, as `tb/pending` lists it.
CI figures for this release are in Release 1.2 above.

    make signoff

rebuilds A, B and the 130 MHz grade from a clean checkout, runs the whole
sign-off of each and the own checks on each, and passes only if all three
pass. The grade does not pass while its bench item is open. It took
42 minutes from the clone in run `release-4` (with `--release`, which leaves
the kit's extra DRC rules out). The whole runs `whole-a`, `whole-b` and
`g130-whole-1`, which run them, took about 36, 38 and 35 minutes each.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make eco`, `make gds-b`, `make picture`,
`make check-floorplan`, `make equiv`, `make equiv-b`, `make checks`,
`make checks-b`, `make path-groups`, `make clock-report`, `make handoff`,
`make handoff-b`, `make proof-retime`, `make mutant-proofs`,
`make select-checks`, `make eco-check`, `make bench-sims`,
`make race-repro`. Any target with `-130` appended runs with the 130 MHz
grade's settings into `build/flow_130` (`make gds-130`, `make handoff-130`,
`make equiv-130 EQUIV_NETLIST=build/flow_130/6_final.v`, `make
path-groups-130`, `make clock-report-130`), and `make checks-grade` and `make
floorplan-compare` check the grade against A.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the IHP SG13G2 kit under `$PDK_ROOT`. Synthesis, place and route, simulation
and equivalence run through the make variables of `tools/tools.mk`, and the
notes in `tools/` name the tools, their versions and which one runs each
step. OpenROAD draws the pictures, extracts the hand-off parasitics and times
the B readiness count, KLayout merges the GDS, SymbiYosys proves the select's
retiming and mutant 94, and the bench runs in Verilator as sign-off runs it
as well as in the project's simulator.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | plan and specification, interface, design review, verification and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench and its generated vectors |
| `tests/mutants/` | mutant patches and proof harnesses |
| `model/` | reference model, vector generator, model self-test |
| `constraints/` | one SDC per mode, for A, B and the 130 MHz grade |
| `flow/` | layout scripts by stage and their settings (`config.mk` for A, `config_130.mk` for the grade) |
| `eco/` | the B stepping's ECO stage |
| `signoff/` | sign-off configurations of A, B and the grade and the specification's limits |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks and reports on the layout |
| `proof/` | the retiming proof's first stage split |
| `handoff.mk` | hand-off views for chip integration |
| `grade_130.mk`, `design_130.json` | the 130 MHz grade's make targets and design file |
| `tools/` | tool-specific scripts, make includes and notes |
