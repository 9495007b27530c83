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
10.9% smaller than A's, and its base carries 33 groups of spare cells.
Revision D1, `regulus_ht_d1`, has D's RTL and layout under its own name and
sign-off. Revision D2, `regulus_ht_d2`, is D1's function laid out again in
D's floorplan with the register file's held registers behind clock gates,
which takes D's power from 26.70 to 17.19 mW. Every level's register bridge
waits after an acknowledge until the host lowers `reg_req` (DR30), and a
pixel taken on the edge after `ENABLE` falls stays in its page (DR41). The
plan ([doc/plan.rst](doc/plan.rst)) is the specification of every level.

![Routed layout of derivative D](runs/routed_d.png)

Derivative D as routed (layout `d-5`, run `release-9`), drawn without wires:
SRAMs in olive, bank wrappers in cyan, the loop cluster in green, the select
in yellow, the line-buffer controller in magenta and the spare groups in red.

## Targets of the specification

Figures come from the whole sign-off runs of `release-9`, a fresh clone
of commit 7f19484, on the layouts `rebuild-3` (A), `eco-b-4` (B),
`eco-c-5` (C), `g130-route-9` (the grade), `d-5` (D and D1) and `d2-2`
(D2), and from the project's own checks in the same run, unless a row
names other runs. The release run `release-10` (commit 55d7b4b) built the
same DEFs byte for byte, and its reports give the same setup, hold, shift
setup, power, IR drop, skew and mutant figures; its own checks' figures
were not compared with `release-9`'s. Timing is with extracted parasitics,
5% OCV derates and the specification's uncertainties.

| Target | Specification | A | B | C | 130 MHz grade | D | D1 | D2 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Throughput | one pixel every 3 cycles | 3.000 cycles a pixel | same RTL | 3.000 | 3.000 at 7.692 ns | 3.000 | D's | 3.000 |
| Power at the workload, typical corner | at most 22.0 mW (D2) | 29.80 mW | 29.82 mW | 29.85 mW | 33.49 mW | 26.70 mW | D's | 17.19 mW, 35.6% below D |
| Logic cells (synthesis) | about 32,000, `N_COMB` 8 to 12 | 32,385 at `N_COMB` = 10 | A's | 32,462 | 33,055 | 32,020 | D's | 29,160 |
| pix_clk setup, slow corner | 115 MHz (130 MHz grade), 3% uncertainty | +0.427 ns | +0.415 ns | +0.416 ns | +0.211 ns | +0.711 ns | D's | +0.742 ns |
| Hold, fast corner, both modes | 40 ps (A), else 60 ps uncertainty | +0.036 ns | +0.042 ns | +0.041 ns | +0.047 ns | +0.096 ns | D's | +0.074 ns |
| Scan shift setup, slow corner | 25 MHz | +9.377 ns | +9.376 ns | +9.375 ns | +9.507 ns | +9.507 ns | D's | +9.644 ns |
| Core-net max transition | 1.5 ns (A), else 1.0 ns | 1.116 ns | 0.902 ns | 0.895 ns | 0.891 ns | 0.798 ns | D's | 0.845 ns |
| Static IR drop, each rail | 3% | 0.108% VDD, 0.081% VSS | 0.108%, 0.081% | 0.109%, 0.081% | 0.045%, 0.036% | 0.028%, 0.023% | D's | 0.041%, 0.029% |
| Hold buffers (`make checks`, `checks-*`) | under 8% of cell area | 0.12% | 0.30% | 0.31% | 0.16% | 0.10% | D's | 0.21% |
| Utilization after global placement, final | 53% (A, D) | 53.5%, 54.7% | A's outline | A's outline | 54.0%, 55.2% | 54.0%, 55.3% | D's | 53.1%, 54.4% |
| Outline | 4:1, long edges north and south | 3,764.88 x 941.22 um | frozen | frozen | A's | 3,553.20 x 888.30 um, within its goal | D's | D's, within its goal |
| Pins | pixels north, drops south, the rest west | as specified, placed anew in 1.7 | frozen | frozen, B's order | A's, A's order | as specified, placed anew in 1.7 | D's | D's, D's order |
| Macros and grid | Metal5 and TopMetal1 | as specified | frozen | frozen | A's | four 1024x64 | D's | D's (`floorplan-compare-d2`) |
| Layers | signals Metal1 to Metal5 | as specified | frozen | frozen | as specified | as specified | D's | as specified, TopVia1 and TopMetal1 frozen |
| Scan | full scan, four chains | 1,282 / 1,282 / 1,282 / 1,281, shift passes | same chains | 1,289 / 1,282 / 1,282 / 1,281, shift passes | same lengths | 1,119 x 4, shift passes | D's | 1,119 x 4, shift passes |
| ECO allowance (`eco-b-4`, `eco-c-5`) | B 1,500 added or resized, 500 moved; C 200, 50; D1 none |  | 199 added, 9 resized, 1 moved | 22, 0, 0 |  |  | 0, 0, 0 (D's layout) |  |
| Equivalence, from reset with `scan_en` low | proved | RTL | A (`equiv-b`) | patched RTL (`proof-c`) | RTL (`equiv-130`) | RTL (`proof-d`) | RTL (`proof-d1`) | RTL (`proof-d2`), D1's register file (`rtl-proof-d2`) |
| Access held through a cfg reset (DR18) | made once | twice | twice | once | twice | once | once | once |
| Acknowledged early in a pixel reset, request held (DR30) | made once | once, but for overlapping resets (DR38) | same | same | same | same | same | same |
| Pixel taken on the edge after `ENABLE` falls (DR41) | coded with its page's table | yes (`enable-fall`) | same RTL | yes | yes | yes | yes | yes |

Slack by path group, clock skew and the sign-off command's own bars are in
the [release notes](doc/release_notes.rst).

## Status

Release 1.7 is commit 55d7b4b. On a fresh clone of it
`make signoff SIGNOFF_ARGS=--release` passed whole in one run, `release-10`
(155 minutes): A, B, C, the 130 MHz grade, D, D1 and D2 each ended in
`SIGNOFF PASS`, and every own check of each passed. The layouts are those
of `release-9`, byte for byte. In `release-9` B, C and D1 had failed on sign-off's
record and frozen checks and two netlist proofs on their own verdict
pattern; those causes were mended before `release-10` (Runs, release-9,
release-10). The commits after 55d7b4b add the proof of sign-off's
surviving mutant 14 (`make mutant-14`), a script for run records and
documents; `make signoff` has not run on them.

DR18 stays open in A, B and the grade, and DR38 (a request held through
overlapping resets) at every level. These faults, the mutant figures, the pins that the new layouts placed anew and everything that a check
rests on or leaves out are listed in [doc/open_items.rst](doc/open_items.rst),
with reasons and make targets. The [release notes](doc/release_notes.rst)
give what each release closed, and [doc/verification.rst](doc/verification.rst)
what was run. D1's metal-only ECO on D (`d1/eco.mk`, `d1/eco/`) and the proof
of D1 with its wait held clear are no longer built, since D's RTL carries the
wait; they last ran at commit cb99280.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs seven lanes side by side: the function checks and proofs of A, C,
D, D1 and D2 with the ENABLE-fall test of every level, A's flow to GDS with
sign-off's layout checks and the layer comparison's bad inputs, B's and C's
ECOs, and the grade, D and D2 through placement with sign-off's early checks
(D1's on D's placement). On a clean clone of 5137ea2 it passed 43 of 43 steps in 1,215 s.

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
