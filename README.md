# Regulus-HT

Regulus-HT is a six-ink vector error-diffusion halftoner. It turns one
2,048-pixel stripe of C, M, Y, K, light C and light M pixels into 12-bit drop
codes, one pixel every three cycles of a 115 MHz pixel clock, with serpentine
Floyd-Steinberg weights and ten programmable drop combinations. It is one flat
block, `regulus_ht`, in IHP SG13G2 with eight 512x64 SRAMs as ping-pong line
buffers, and the printer controller places it four times.

![Placed layout](runs/placed.png)

The picture shows the placed layout of run `place-1`: the north SRAM strip
(buffer P0), the south strip (P1), the logic band between them and the loop
cluster in the center channel.

## Targets and results

Figures come from the runs named, on the commit given. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV unless the row says otherwise.

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput | at most 3.0 cycles a pixel | 3.000 | bench `workload`, c2f4669 |
| Logic cells at first synthesis | about 32,000, `N_COMB` 8 to 12 | 32,392 at `N_COMB` = 10 | `synth-n10`, 89372e7 |
| pix_clk setup after placement | WNS no worse than -0.43 ns | +1.025 ns (estimated parasitics, ideal clocks) | `place-1`, 89372e7 |
| Hold at the SRAM inputs after placement | not negative at both corners | +4.08 ns slow, worst of 576 pins | `place-1`, 89372e7 |
| Utilization on the plan's basis | 53% | 53.6% after global placement | `place-1`, 89372e7 |
| Outline | 4:1, long edges north and south | 3,764.88 x 941.22 um | `place-1`, 89372e7 |
| Scan | four balanced chains | 1,282 / 1,282 / 1,282 / 1,280 flops | `place-1`, 89372e7 |
| Routed timing, IR drop, DRC, LVS | sign-off at both corners | not run yet | |
| Hold buffers | under 8% of cell area | not measured yet | |

## Status

Closed:

* Specification, interface and review table (`doc/`), bit-exact model and
  vectors (`model/`, `tests/cases/`).
* Full RTL at `N_COMB` = 10 (`rtl/`) and the self-checking testbench (`tb/`).
  Sign-off's bench, coverage and mutant checks pass.
* Constraints for the `func` and `shift` modes (`constraints/`).
* Synthesis, floorplan, macro and pin placement, power grid, scan swap and
  stitching, and placement, with the early sign-off check and the
  equivalence proof of the placed netlist in CI.

Open:

* Clock trees, routing, GDS and a whole sign-off run.
* RTL freeze and the fixed outline.
* The B stepping ECO.

The design is not signed off. Only a `SIGNOFF PASS` from the sign-off command
on a whole run counts as sign-off.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the model's self-test, checks the committed vectors against the model,
runs sign-off's function checks (lock, design, bench, coverage, mutants),
builds the flow from synthesis through detailed placement with the floorplan
check, proves the placed netlist equal to the RTL, and runs the early sign-off
check on the placed layout. It takes about four minutes on 15 cores.

Other targets: `make synth`, `make floorplan`, `make place`, `make picture`,
`make check-floorplan`, `make equiv`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the IHP SG13G2 kit under `$PDK_ROOT`. Synthesis, place and route, simulation
and equivalence run through the make variables of `tools/tools.mk`;
`tools/README.rst` names the tools and their versions. Pictures use OpenROAD's
GUI offscreen, and the bench runs in Verilator as sign-off runs it.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | plan and specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench and its generated vectors |
| `model/` | reference model, vector generator, model self-test |
| `constraints/` | one SDC per mode |
| `flow/` | layout scripts by stage and their settings |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool-specific scripts, make include and notes |
