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
six of those spares. Revision D2, `regulus_ht_d2`, is D1's function laid
out again in D's floorplan with the register file's held registers behind
clock gates, which takes D's power from 26.45 to 17.23 mW (run `whole-d2-1`). The plan ([doc/plan.rst](doc/plan.rst)) is the
specification of every level.

![Routed layout of derivative D](runs/routed_d.png)

Derivative D's base `d-4` as routed, drawn without wires: SRAMs in olive,
bank wrappers in cyan, the loop cluster in green, the select in yellow, the
line-buffer controller in magenta and the spare groups in red.

## Targets of the specification

Figures come from the whole sign-off runs `release-2` (A and B, commit
88498e2, layouts `rebuild-2` and `eco-b-3`; `release-3` to `release-8` gave
the same), `whole-c-1` (C on `eco-c-4`), `g130-whole-2` (the grade on
`g130-route-8`), `whole-d-5` (D on its base with spare cells `d-4`),
`whole-d1-1` (D1 on its ECO `d1-1`) and `whole-d2-1` (D2 on `d2-1`, commit
5c99684, failed on one electrical item), unless a row names other runs. Timing is with extracted
parasitics, 5% OCV derates and the specification's uncertainties.

| Target | Specification | A | B | C | 130 MHz grade | D | D1 | D2 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Throughput | one pixel every 3 cycles | 3.000 cycles a pixel | same RTL | 3.000 | 3.000 at 7.692 ns | 3.000 | 3.000 | 3.000 |
| Power at the workload, typical corner | at most 22.0 mW (D2) | 29.81 mW | 29.83 mW | 29.86 mW | 33.20 mW | 26.45 mW | 26.45 mW | 17.23 mW, 34.8% below D |
| Logic cells (synthesis) | about 32,000, `N_COMB` 8 to 12 | 32,392 at `N_COMB` = 10 | A's | B's and 17 | 33,056 | 32,105 | D's, six spares used | 29,334 |
| pix_clk setup, slow corner | 115 MHz (130 MHz grade), 3% uncertainty | +0.490 ns | +0.520 ns | +0.521 ns | +0.460 ns | +0.682 ns | +0.682 ns | +0.750 ns |
| Hold, fast corner, both modes | 40 ps (A), else 60 ps uncertainty | +0.063 ns | +0.042 ns | +0.041 ns | +0.054 ns | +0.082 ns | +0.082 ns | +0.064 ns |
| Scan shift setup, slow corner | 25 MHz | +9.452 ns | +9.452 ns | +9.451 ns | +9.530 ns | +9.434 ns | +9.434 ns | +9.262 ns |
| Core-net max transition | 1.5 ns (A), else 1.0 ns | 1.366 ns | 0.962 ns | 0.898 ns | 0.836 ns | 0.730 ns | 0.730 ns | 0.819 ns |
| Static IR drop, each rail | 3% | 0.127% VDD, 0.098% VSS | 0.128%, 0.099% | 0.128%, 0.099% | 0.06%, 0.03% | 0.034%, 0.032% | 0.034%, 0.032% | 0.032%, 0.029% |
| Hold buffers (`make checks`, `checks-*`) | under 8% of cell area | 0.05% | 0.20% | 0.20% | 0.13% | 0.14% | 0.14% | 0.20% |
| Utilization after global placement, final | 53% (A, D) | 53.6% | A's outline | A's outline | 54.0%, 55.1% | 54.1%, 55.4% | D's | 53.1%, 54.5% |
| Outline | 4:1, long edges north and south | 3,764.88 x 941.22 um | frozen | frozen | A's | 3,553.20 x 888.30 um, within its goal | frozen | D's, within its goal |
| Pins | pixels north, drops south, the rest west | as specified | frozen | frozen, B's order | A's, A's order | as specified | frozen, D's order | D's, D's order |
| Macros and grid | Metal5 and TopMetal1 | as specified | frozen | frozen | A's | four 1024x64 | frozen | D's (`floorplan-compare-d2`) |
| Layers | signals Metal1 to Metal5 | as specified | frozen | frozen | as specified | as specified | TopVia1, TopMetal1 frozen, eight masks changed | as specified, TopVia1 and TopMetal1 frozen |
| Scan | full scan, four chains | 1,282 / 1,282 / 1,282 / 1,280, shift passes | same chains | 1,289 / 1,282 / 1,282 / 1,280, shift passes | same lengths | 1,119 / 1,119 / 1,119 / 1,118, shift passes | 1,120 / 1,119 / 1,119 / 1,118 | 1,119 / 1,119 / 1,119 / 1,119, shift passes |
| ECO allowance (`eco-b-3`, `eco-c-4`, `d1-1`) | B 1,500 added or resized, 500 moved; C 200, 50; D1 none |  | 195 added, 35 resized, 5 moved | 23, 1, 0 |  |  | 0, 0, 0 |  |
| Equivalence, from reset with `scan_en` low | proved | RTL | A (`equiv-b`) | patched RTL (`proof-c`) | RTL (`equiv-130`) | RTL (`proof-d`), C with the line buffer boxed | patched RTL (`proof-d1`), D with the wait held clear | RTL (`proof-d2`), D1's register file (`rtl-proof-d2`) |
| Access held through a cfg reset (DR18) | made once | twice | twice | once | twice | once | once | once |
| Acknowledged early in a pixel reset, request held (DR30) | made once | twice | twice | twice | twice | twice | once, but for overlapping resets | once, but for overlapping resets |

Slack by path group, clock skew and the sign-off command's own bars are in
the [release notes](doc/release_notes.rst).

## Status

Release 1.6 is commit 4f1c89f. On a fresh clone of it, `make signoff
SIGNOFF_ARGS=--release` signed off revisions A, B and C, the 130 MHz grade,
derivative D and revision D1, each with `SIGNOFF PASS` and every own check
passed, in 131 minutes (run `release-8`). A, B, C and the grade rebuild
byte for byte as released.

Revision D2 is not signed off yet. Its whole run `whole-d2-1` on layout
`d2-1` passed 29 of 30 checks, its power goal, the die-area goal and
throughput among them, and failed one electrical item: the input port
`reg_req` reaches logic with no buffer. The cause and the fix are open
(doc/open_items.rst). D2's RTL is proved equal to D1's at the register file
and its netlist to its RTL. Release 1.7 is not made.

DR30 is closed in D1 and D2, but for a host that holds an acknowledged
request through overlapping resets. It stays open in A, B, C, the grade and
D, and DR18 in A, B and the grade. These faults, the mutant figures below
A's and everything that a check rests on or leaves out are listed in
[doc/open_items.rst](doc/open_items.rst), with reasons and make targets.
The [release notes](doc/release_notes.rst) give what each release closed,
and [doc/verification.rst](doc/verification.rst) what was run.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs seven lanes side by side: the function checks and proofs of A, C,
D, D1 and D2, A's flow to GDS with sign-off's layout checks and the layer
comparison's bad inputs, B's and C's ECOs, and the grade, D and D2 through
placement. On a clean clone of a14ae2b it passed 40 of 40 steps in 1165 s.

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
