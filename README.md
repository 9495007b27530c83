# Regulus-HT

Regulus-HT is a six-ink vector error-diffusion halftoner. It turns one
2,048-pixel stripe of C, M, Y, K, light C and light M pixels into 12-bit drop
codes, one pixel every three cycles of a 115 MHz pixel clock, with serpentine
Floyd-Steinberg weights and ten programmable drop combinations. It is one flat
block, `regulus_ht`, in IHP SG13G2 with eight 512x64 SRAMs as ping-pong line
buffers, and the printer controller places it four times.

![Routed layout](runs/routed.png)

The picture shows the routed layout of run `rebuild-1`: the north SRAM strip
(buffer P0), the south strip (P1), the logic band between them and the loop
cluster in the center channel. The placed layout of run `place-1` is in
`runs/placed.png`.

## Targets and results

Figures come from the runs named, on the commit given. `signoff-3` is the
whole sign-off run on the layout that the flow of commit 0451fc9 builds from
a clean checkout; the outline fixed at RTL freeze (commit 77d05dd) gives the
same DEF byte for byte. Timing is with 5% OCV derates and the
specification's uncertainties.

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput | at most 3.0 cycles a pixel | 3.000 | bench `workload` in `signoff-3`, 0451fc9 |
| Logic cells at first synthesis | about 32,000, `N_COMB` 8 to 12 | 32,392 at `N_COMB` = 10 | `synth-n10`, 89372e7 |
| pix_clk setup after placement | WNS no worse than -0.43 ns | +1.025 ns (estimated parasitics, ideal clocks) | `place-1`, 89372e7 |
| Setup, func, slow corner, routed | not negative | +0.691 ns | `signoff-3`, 0451fc9 |
| Hold, func and shift, fast corner, routed | not negative | +0.059 ns | `signoff-3`, 0451fc9 |
| Setup, shift, slow corner | not negative | +9.368 ns | `signoff-3`, 0451fc9 |
| Max transition | 1.5 ns | 0 pins over, worst 1.31 ns | `signoff-3`, 0451fc9 |
| Clock slew, typical | 150 ps | 114.2 ps | `signoff-3`, 0451fc9 |
| Port-register skew, pix_clk | 0.5 ns | 0.144 ns | `signoff-3`, 0451fc9 |
| Static IR drop | 3% | 0.22% VDD, 0.10% VSS (at the assumed chip straps) | `signoff-3`, 0451fc9 |
| DRC, LVS, antennas | none | 0 markers, 0 faults, 0 nets | `signoff-3`, 0451fc9 |
| Power, workload, typical | none set | 29.4 mW | `signoff-3`, 0451fc9 |
| Utilization on the plan's basis | 53% | 53.6% after global placement, 54.7% final | `rebuild-1`, 0451fc9 |
| Outline | 4:1 at 53%, fixed at RTL freeze | 3,764.88 x 941.22 um, 3,543,580 um2 | RTL freeze, 77d05dd |
| Scan | four balanced chains | 1,282 / 1,282 / 1,282 / 1,280 flops, shift simulation passes | `rebuild-1`, 0451fc9 |
| Hold buffers | under 8% of cell area | 0.23% | `rebuild-1`, 0451fc9 |
| B readiness (DR7) | estimate of the B ECO | 0 hold endpoints under 20 ps, 27 nets between 1.0 and 1.5 ns | `rebuild-1` with `signoff-3` parasitics |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff-3`, 0451fc9 |
| Mutants | sign-off's bars | 28 of 30 and 17 of 20 caught | `signoff-3`, 0451fc9 |

The run table in `runs/` (Runs) lists every run, each run that decided
something has a record of its own there, and the record "Checks of our own on
the placed and routed layouts" gives the project's own checks.

## Status

Signed off: the whole sign-off run `signoff-3` ended in `SIGNOFF PASS` on
the routed layout, in both modes at all three corners. Only such a verdict of
the sign-off command on a whole run counts as sign-off.

Closed:

* Specification, interface and review table (`doc/`), bit-exact model and
  vectors (`model/`, `tests/cases/`).
* Full RTL at `N_COMB` = 10 (`rtl/`) and the self-checking testbench (`tb/`).
  Coverage is 100% of lines and branches.
* Constraints for the `func` and `shift` modes (`constraints/`).
* The flow from synthesis to GDS (`flow/`): floorplan, macros, pins, power
  grid, scan swap and stitching by location, placement, clock trees, repair
  in both modes, routing, fill, extraction and the GDS merge.
* The project's own checks (`scripts/`): scan shift through all four chains,
  unknown outputs after reset, hold-buffer share, B readiness, utilization
  and the power sources.
* Hand-off views and integration notes (`make handoff`,
  Regulus-HT integration notes).
* RTL freeze: the RTL of commit 3fe500e, with the outline fixed in commit
  77d05dd (die 3,764.88 x 941.22 um, 3,543,580 um2). The Regulus-HT
  plan and specification (Sizes and margins) states it.
* The three cases of the second plan review (Design review, DR10 to
  DR12).

Open:

* The B stepping's hold and transition ECO.
* Density rules are not checked (the block has no metal fill; fill is left to
  the chip).
* The IR figure assumes chip TopMetal2 straps at a 100 um pitch per net, and
  the plan gives the whole 3% budget to this block: the chip's share of the
  drop is still to be agreed.
* The timing models leave out the 5% derates on their clock-to-output arcs,
  so the chip must time them with the same derates (integration notes).
* Five mutants survive (22, 29, 94, 95 and 109); the verification notes give
  the reason for each. Sign-off's `rtl` comparison rests 150 of its 17,708
  points on random simulation; the project's own equivalence proof of the
  final netlist covers them.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the model's self-test, checks the committed vectors against the model,
runs sign-off's function checks (lock, design, bench, coverage, mutants),
builds the flow through detailed placement with the floorplan check and the
early sign-off check, then on to GDS, proves the final netlist equal to the
RTL, runs the project's own checks and the hand-off views on the routed
layout, and runs sign-off's layout checks on it, all but DRC, LVS and the
gate-level simulation. It took about 11 minutes on 15 cores.

    make signoff

rebuilds the layout to GDS from a clean checkout, runs the whole sign-off
and then the project's own checks, and passes only on `SIGNOFF PASS`. From a
clean clone it took 40 minutes on 8 threads, most of it DRC, and passed (run
`signoff-4`).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make picture`, `make check-floorplan`,
`make equiv`, `make checks`, `make handoff`, `make proof-retime`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the IHP SG13G2 kit under `$PDK_ROOT`. Synthesis, place and route, simulation
and equivalence run through the make variables of `tools/tools.mk`;
The notes in `tools/` name the tools, their versions and which one runs each
step. Pictures use OpenROAD's GUI offscreen, the GDS merge KLayout, the B
readiness count OpenSTA inside OpenROAD, and the bench runs in Verilator as
sign-off runs it.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | plan and specification, interface, design review, verification and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench and its generated vectors |
| `model/` | reference model, vector generator, model self-test |
| `constraints/` | one SDC per mode |
| `flow/` | layout scripts by stage and their settings |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks on the layout |
| `proof/` | the retiming proof's first stage split |
| `handoff.mk` | hand-off views for chip integration |
| `tools/` | tool-specific scripts, make includes and notes |
