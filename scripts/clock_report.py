#!/usr/bin/env python3
import argparse
import csv
import os
import statistics
import sys


def read_table(path):
    with open(path, newline="") as listing:
        return list(csv.DictReader(listing, delimiter="\t"))


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def group_line(name, corner, values):
    low, mean, high = spread(values)
    return f"{name:<26} {corner:<5} {len(values):>6} {low:7.3f} {mean:7.3f} {high:7.3f} {high - low:7.3f}"


def branch_lines(sinks, clock, corner, count):
    """Arrivals of one clock's registers behind each gate, the latest and earliest branches first."""
    branches = {}
    for sink in sinks:
        if sink["clock"] == clock and sink["kind"] == "register":
            branches.setdefault(sink["gate"], []).append(float(sink["arrival_ns"]))
    free = branches.pop("-", [])
    lines = [f"{clock} registers by branch at {corner}: {len(free)} free, "
             f"{sum(len(values) for values in branches.values())} behind {len(branches)} gates"]
    if free:
        lines.append("  " + group_line("free", corner, free))
    ranked = sorted(branches.items(), key=lambda item: statistics.fmean(item[1]))
    shown = ranked[-count:][::-1] + ([("...", None)] if len(ranked) > 2 * count else []) + ranked[:count][::-1]
    for gate, values in shown:
        lines.append("  ..." if values is None else "  " + group_line(gate, corner, values))
    return lines


def band_lines(sinks, clock, corner, width):
    """Arrivals of one clock's registers in strips of the die along its long axis."""
    strips = {}
    for sink in sinks:
        if sink["clock"] == clock and sink["kind"] == "register":
            strips.setdefault(int(float(sink["x_um"]) // width), []).append(float(sink["arrival_ns"]))
    lines = [f"{clock} registers by x at {corner}, strips of {width:.0f} um"]
    for strip in sorted(strips):
        name = f"x {strip * width:.0f} to {(strip + 1) * width:.0f}"
        lines.append("  " + group_line(name, corner, strips[strip]))
    return lines


def lead_lines(sinks, clock, corner, suffix):
    """Lead of each SRAM clock pin over the mean arrival of its own capture registers."""
    leads = []
    for sink in sinks:
        if sink["clock"] != clock or sink["kind"] != "macro":
            continue
        instance = sink["pin"].split("/")[0]
        gate = instance.rsplit(".", 1)[0] + "." + suffix
        capture = [float(other["arrival_ns"]) for other in sinks
                   if other["kind"] == "register" and other["gate"] == gate]
        if not capture:
            leads.append((instance, None, f"{instance}: no capture register behind {gate}"))
            continue
        lead = statistics.fmean(capture) - float(sink["arrival_ns"])
        leads.append((instance, lead, f"{instance:<34} {corner:<5} pin {float(sink['arrival_ns']):7.3f} "
                                      f"capture {statistics.fmean(capture):7.3f} lead {lead:7.3f}"))
    return leads


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew by clock and sink group, and the verdict.")
    parser.add_argument("--clock", required=True, help="clock whose skew is bounded")
    parser.add_argument("--bound", type=float, required=True, help="largest skew in ns")
    parser.add_argument("--branches", type=int, default=5, help="latest and earliest gated branches listed")
    parser.add_argument("--strip", type=float, default=500.0, help="width of the strips along x, in um")
    parser.add_argument("--sram-lead", type=float, help="least lead of each SRAM clock pin at slow, in ns")
    parser.add_argument("--capture-gate", default="u_capture_gate.u_gate",
                        help="clock gate of an SRAM's capture registers, beside the macro")
    parser.add_argument("corners", nargs="+", help="listing stem of each corner, CORNER.sinks and CORNER.pairs")
    arguments = parser.parse_args()

    failures = []
    table = []
    details = []
    for stem in arguments.corners:
        corner = os.path.basename(stem)
        sinks = read_table(stem + ".sinks")
        pairs = read_table(stem + ".pairs")
        arrival = {sink["pin"]: float(sink["arrival_ns"]) for sink in sinks}
        clocks = sorted({sink["clock"] for sink in sinks})
        if arguments.clock not in clocks:
            failures.append(f"{corner}: no sink of {arguments.clock}")
            continue

        for clock in clocks:
            for kind, label in (("register", "registers"), ("macro", "SRAM clock pins")):
                values = [float(sink["arrival_ns"]) for sink in sinks if sink["clock"] == clock and sink["kind"] == kind]
                if not values:
                    continue
                table.append(group_line(f"{clock} {label}", corner, values))
                if clock == arguments.clock and kind == "register" and max(values) - min(values) > arguments.bound:
                    failures.append(f"{corner}: {clock} register skew {max(values) - min(values):.3f} ns "
                                    f"(bound {arguments.bound:.3f} ns)")

        if not pairs:
            failures.append(f"{corner}: no loop path found")
            continue
        missing = [pin for pair in pairs for pin in pair.values() if pin not in arrival]
        if missing:
            failures.append(f"{corner}: {len(missing)} loop path pins without an arrival, {missing[0]} first")
            continue
        gaps = [arrival[pair["capture"]] - arrival[pair["launch"]] for pair in pairs]
        worst = max(range(len(gaps)), key=lambda index: abs(gaps[index]))
        table.append(f"{'loop paths, capture-launch':<26} {corner:<5} {len(gaps):>6} {min(gaps):7.3f} "
                     f"{statistics.fmean(gaps):7.3f} {max(gaps):7.3f} {abs(gaps[worst]):7.3f}")
        details.append(f"largest loop skew at {corner}: {gaps[worst]:+.3f} ns from {pairs[worst]['launch']} "
                       f"to {pairs[worst]['capture']}")
        if abs(gaps[worst]) > arguments.bound:
            failures.append(f"{corner}: loop path skew {abs(gaps[worst]):.3f} ns (bound {arguments.bound:.3f} ns)")

        if arguments.sram_lead is not None:
            leads = lead_lines(sinks, arguments.clock, corner, arguments.capture_gate)
            if not leads:
                failures.append(f"{corner}: no SRAM clock pin of {arguments.clock}")
            details.append(f"SRAM clock pins ahead of their capture registers at {corner}")
            for instance, lead, line in leads:
                details.append("  " + line)
                if lead is None:
                    failures.append(f"{corner}: {line}")
                elif corner == "slow" and lead < arguments.sram_lead:
                    failures.append(f"{corner}: {instance} leads its capture registers by {lead:.3f} ns, "
                                    f"under {arguments.sram_lead:.3f} ns")

        details += branch_lines(sinks, arguments.clock, corner, arguments.branches)
        details += band_lines(sinks, arguments.clock, corner, arguments.strip)

    print("Insertion delay and skew in ns, arrivals midway between early and late")
    print(f"{'group':<26} {'corner':<5} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
    print("\n".join(table))
    print()
    print("\n".join(details))
    print()
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(f"PASS {arguments.clock} skew within {arguments.bound:.3f} ns at {', '.join(map(os.path.basename, arguments.corners))}")
    if arguments.sram_lead is not None:
        print(f"PASS every SRAM clock pin at least {arguments.sram_lead:.3f} ns ahead of its capture registers at slow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
