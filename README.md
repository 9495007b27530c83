# Regulus-HT

Regulus-HT is a six-ink vector error-diffusion halftoner. It turns one
2,048-pixel stripe of C, M, Y, K, light C and light M pixels into 12-bit drop
codes, one pixel every three cycles of a 115 MHz pixel clock. It is one flat
block, `regulus_ht`, in IHP SG13G2 with eight 512x64 SRAMs as ping-pong line
buffers, and the printer controller places it four times.

Revision A is the routed layout of the flow at the base limits. B is a hold
and transition ECO on A's routed database for the B stepping, and C is a
functional ECO on B's for the C stepping, which makes every register access
exactly once through a cfg reset (DR18). The 130 MHz grade `regulus_ht_130`
is A's RTL built again at 7.692 ns into A's floorplan. Derivative D,
`regulus_ht_d`, is C's function with four 1024x64 SRAMs in its own outline,
10.9% smaller than A's, and its base carries 35 groups of spare cells.
Revision D1, `regulus_ht_d1`, is D with DR30 fixed as a metal-only ECO on
six of those spares. The plan ([doc/plan.rst](doc/plan.rst)) is the
specification of every level.

![Routed layout of derivative D](runs/routed_d.png)

Derivative D's base `d-4` as routed, drawn without wires: SRAMs in olive,
bank wrappers in cyan, the loop cluster in green, the select in yellow, the
line-buffer controller in magenta and the spare groups in red.

## Targets of the specification

Figures come from the runs named. `release-2` is the whole sign-off of A and
B on commit 88498e2, on layouts `rebuild-2` (A, flow of commit 72ccaa4) and
`eco-b-3` (B), and `release-3` to `release-7` gave the same. C's figures come
from `whole-c-1` on `eco-c-4` (commit 244c6a0), the grade's from
`g130-whole-2` on `g130-route-8` (commit af719cd), D's from `whole-d-5` on
its base with spare cells `d-4` (commit 6431a97) and D1's from `whole-d1-1`
on its ECO `d1-1` (commit ece936f). Timing is with extracted
parasitics, 5% OCV derates and the specification's uncertainties.

| Target | Specification | A | B | C | 130 MHz grade | D | D1 | Run |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Throughput | one pixel every 3 cycles | 3.000 cycles a pixel | same RTL | 3.000 | 3.000 at 7.692 ns | 3.000 | 3.000 | bench `workload`, `release-2`, `whole-c-1`, `g130-whole-2`, `whole-d-5`, `whole-d1-1` |
| Logic cells | about 32,000, `N_COMB` 8 to 12 | 32,392 at `N_COMB` = 10 | same netlist | B's and 17 cells of the patch | 33,056 | 32,105 | D's, six spare cells in use | `synth-n10`, 89372e7; `eco-c-4`; grade's synthesis, `synth-d` |
| pix_clk setup, slow corner | 115 MHz (A, B, C, D), 130 MHz (grade), 3% uncertainty | +0.490 ns | +0.520 ns | +0.521 ns | +0.460 ns | +0.682 ns | +0.682 ns | `release-2`, `whole-c-1`, `g130-whole-2`, `whole-d-5`, `whole-d1-1` |
| Hold, fast corner, both modes | 40 ps (A), 60 ps (B, C, grade, D) uncertainty | +0.063 ns | +0.042 ns | +0.041 ns | +0.054 ns | +0.082 ns | +0.082 ns | `release-2`, `whole-c-1`, `g130-whole-2`, `whole-d-5`, `whole-d1-1` |
| Scan shift setup, slow corner | 25 MHz | +9.452 ns | +9.452 ns | +9.451 ns | +9.530 ns | +9.434 ns | +9.434 ns | `release-2`, `whole-c-1`, `g130-whole-2`, `whole-d-5`, `whole-d1-1` |
| Core-net max transition | 1.5 ns (A), 1.0 ns (B, C, grade, D) | worst 1.366 ns | worst 0.962 ns | worst 0.898 ns | worst 0.836 ns | worst 0.730 ns | worst 0.730 ns | `release-2`, `whole-c-1`, `g130-whole-2` (electrical), `whole-d-5`, `whole-d1-1` |
| Static IR drop, each rail | 3% | 0.127% VDD, 0.098% VSS | 0.128% VDD, 0.099% VSS | 0.128% VDD, 0.099% VSS | 0.06% VDD, 0.03% VSS | 0.034% VDD, 0.032% VSS | 0.034% VDD, 0.032% VSS | `release-2`, `whole-c-1`, `g130-whole-2`, `whole-d-5`, `whole-d1-1` |
| Hold buffers | under 8% of cell area | 0.05% | 0.20% | 0.20% | 0.13% | 0.14% | 0.14% | `make checks`, `checks-b`, `checks-c`, `checks-grade`, `checks-d`, `checks-d1` |
| Utilization | 53% (A, D), beside A's (grade) | 53.6% after global placement | unchanged outline | unchanged outline | 54.0% after global placement, 55.1% final | 54.1% after global placement, 55.4% final | D's | `rebuild-2`, `make checks-grade`, `checks-d`, `d-4` |
| Outline | 4:1, long edges north and south | 3,764.88 x 941.22 um, 3,543,580 um2 | frozen | frozen | A's | 3,553.20 x 888.30 um, 3,156,307.56 um2, within its locked goal | frozen | RTL freeze, 77d05dd; `whole-c-1`, `g130-whole-2` (frozen), D's RTL freeze, c2ffe29, `whole-d-5` (goals), `whole-d1-1` (frozen) |
| Pins | pixels north, drops south, port, clocks and scan west | as specified | frozen | frozen, in B's order | A's, in A's order | as specified, pixel and drop pins at the channel's middle | frozen, in D's order | `release-2`; `whole-c-1` (frozen), `g130-whole-2` (frozen), `floorplan-compare`, `make check-floorplan-d`, `whole-d1-1` (frozen) |
| Macros and grid | Metal5 and TopMetal1 | as specified | frozen | frozen | A's | four 1024x64, as specified, every TopMetal1 strap clear of the Metal5 ends | frozen | `release-2`; `whole-c-1` (frozen), `checks-c`, `floorplan-compare`, `whole-d-5`, `whole-d1-1` (frozen) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | frozen | frozen | as specified | as specified | TopVia1 and TopMetal1 frozen, eight masks changed | `release-2`, `whole-c-1`, `g130-whole-2` (routing, grid), `whole-d-5`, `whole-d1-1` (frozen), `make layer-compare-d1` |
| Scan | full scan, four chains | 1,282 / 1,282 / 1,282 / 1,280 flops, shift simulation passes | same chains | 1,289 / 1,282 / 1,282 / 1,280, one clock change at the lockup latch, shift passes | same lengths, shift passes | 1,119 / 1,119 / 1,119 / 1,118 flops, shift passes | 1,120 / 1,119 / 1,119 / 1,118, the stitched spare on chain 0 | `make checks`, `checks-b`, `checks-c`, `checks-grade`, `checks-d`, `checks-d1` |
| B ECO allowance | at most 1,500 added or resized, 500 moved |  | 195 added, 35 resized, 5 moved |  |  |  |  | `eco-b-3`, `release-2` (goals) |
| C ECO allowance | at most 200 added or resized, 50 moved |  |  | 23 added, 1 resized, 0 moved |  |  |  | `eco-c-4`, `whole-c-1` (goals) |
| D1 ECO allowance | no cell added, resized or moved |  |  |  |  |  | 0 added, 0 resized, 0 moved, 17 nets routed again | `d1-1`, `whole-d1-1` (goals, frozen) |
| B equal to A | proved |  | equivalent, 28,110 points |  |  |  |  | `make equiv-b`, `release-2` |
| C equal to its RTL | proved from reset, `scan_en` low |  |  | equivalent to the patched RTL; patched RTL with the repeat held low equal to the released RTL |  |  |  | `make proof-c`, `proof-c-released`, `whole-c-1` (equiv) |
| Grade equal to the RTL | proved from reset, `scan_en` low |  |  |  | equivalent |  |  | `make equiv-130` on `g130-route-8` |
| D equal to its RTL | proved from reset, `scan_en` low |  |  |  |  | equivalent; D's RTL equal to C's with the line buffer as a black box |  | `make proof-d`, `proof-d-c`, `whole-d-5` (equiv) |
| D1 equal to its RTL | proved from reset, `scan_en` low |  |  |  |  |  | equivalent to the patched RTL; patched RTL with the wait held clear equal to D's RTL | `make proof-d1`, `wait-clear-proof-d1`, `whole-d1-1` (equiv) |
| Access held through a cfg reset | made once | made twice (DR18) | made twice (DR18) | made once | made twice (DR18) | made once | made once | `make held-request-c`, `access-cfg-hold`, `held-request-d`, `held-request-d1` |
| Access acknowledged early in a pixel reset, request held | made once (DR30) | made twice (DR30) | made twice (DR30) | made twice (DR30) | made twice (DR30) | made twice (DR30) | made once, but for overlapping resets | `make tag-abort-proof-c`, `tag-abort-proof-d`, `port-proof-d1`, `held-request-d1` |

Slack by path group, clock skew and the sign-off command's own bars are in
the [release notes](doc/release_notes.rst).

## Status

Release 1.6 is commit 4f1c89f. On a fresh clone of it, `make signoff
SIGNOFF_ARGS=--release` signed off revisions A, B and C, the 130 MHz grade,
derivative D and revision D1, each with `SIGNOFF PASS` and every own check
passed, in 131 minutes (run `release-8`). D is released from its base with
spare cells `d-4`, and D1 is a change of `d-4` in the metal layers alone,
which sign-off's frozen check and the project's layer comparison both hold
to. A, B, C and the grade rebuild byte for byte as released.

DR30 is closed in D1, but for a host that holds an acknowledged request
through overlapping resets. Because their RTL is frozen, it stays open in
A, B, C, the grade and D, and DR18 in A, B and the grade. These faults, the
mutant figures below A's and everything that a check rests on or leaves out
are listed in [doc/open_items.rst](doc/open_items.rst), each with its reason
and the make target that shows it. The [release notes](doc/release_notes.rst)
give what each release closed, and [doc/verification.rst](doc/verification.rst)
what was run.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs six lanes side by side: the function checks and proofs of A, C, D
and D1, A's flow to GDS with sign-off's layout checks and the layer
comparison's bad inputs, B's and C's ECOs, and the grade and D through
placement. On a clean clone of ca42f2d it passed 37 of 37 steps in 992 s.

    make signoff

rebuilds every level from a clean checkout, runs the whole sign-off and the
own checks of each, and passes only if all pass.
[doc/building.rst](doc/building.rst) describes the lanes, the other make
targets and the layout of the repository.

## Tools

The project needs the installed `signoff` command, which is its sign-off.
Only a `SIGNOFF PASS` of that command on a whole run counts as signed off.
It also needs the IHP SG13G2 PDK under `$PDK_ROOT`. Synthesis, place and
route, simulation and equivalence run through the make variables of
`tools/tools.mk`, and [tools/README.rst](tools/README.rst) names the tools,
their versions and which one runs each step.
