#!/usr/bin/env python3
import argparse
import csv
import os
import statistics
import sys


def read_sinks(path):
    with open(path, newline="") as listing:
        return {row["pin"]: row for row in csv.DictReader(listing, delimiter="\t")}


def spread(values):
    if not values:
        return "     0       -       -       -       -"
    low, high = min(values), max(values)
    return f"{len(values):>6} {low:7.3f} {statistics.fmean(values):7.3f} {high:7.3f} {high - low:7.3f}"


def main():
    parser = argparse.ArgumentParser(
        description="Compares the clock arrivals of a revision with those of its reference, new sinks apart.")
    parser.add_argument("--reference", required=True, help="folder of the reference's listings, CORNER.sinks")
    parser.add_argument("--layout", required=True, help="folder of the revision's listings")
    parser.add_argument("--names", nargs=2, default=["B", "C"], metavar=("REFERENCE", "LAYOUT"))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--bound", type=float, required=True, help="largest register skew of every clock, in ns")
    arguments = parser.parse_args()
    name_a, name_b = arguments.names

    failures = []
    table = []
    details = []
    for corner in arguments.corners:
        try:
            reference = read_sinks(os.path.join(arguments.reference, corner + ".sinks"))
            layout = read_sinks(os.path.join(arguments.layout, corner + ".sinks"))
        except (OSError, KeyError) as error:
            print(f"FAIL {corner}: listing not read ({error})")
            return 1
        if not reference or not layout:
            failures.append(f"{corner}: a listing is empty")
            continue

        # SINKS BY CLOCK
        clocks = sorted({row["clock"] for row in list(reference.values()) + list(layout.values())})
        for clock in clocks:
            for kind, label in (("register", "registers"), ("macro", "SRAM clock pins")):
                before = [float(row["arrival_ns"]) for row in reference.values()
                          if row["clock"] == clock and row["kind"] == kind]
                after = [float(row["arrival_ns"]) for row in layout.values()
                         if row["clock"] == clock and row["kind"] == kind]
                if not before and not after:
                    continue
                table.append(f"{clock + ' ' + label:<24} {corner:<5} {spread(before)}  {spread(after)}")
                if kind == "register" and after and max(after) - min(after) > arguments.bound:
                    failures.append(f"{corner}: {clock} register skew in {name_b} {max(after) - min(after):.3f} ns "
                                    f"(bound {arguments.bound:.3f} ns)")

        # SINKS ADDED AND LOST
        lost = sorted(set(reference) - set(layout))
        added = sorted(set(layout) - set(reference))
        if lost:
            failures.append(f"{corner}: {len(lost)} sinks of {name_a} are not in {name_b}, {lost[0]} first")
        if not added:
            failures.append(f"{corner}: {name_b} has no clock sink that {name_a} lacks")
        details.append(f"sinks new in {name_b} at {corner}, against {name_a}'s registers of the same clock")
        for pin in added:
            row = layout[pin]
            clock = row["clock"]
            arrivals = [float(other["arrival_ns"]) for other in reference.values()
                        if other["clock"] == clock and other["kind"] == "register"]
            depths = [int(other["cells"]) for other in reference.values()
                      if other["clock"] == clock and other["kind"] == "register"]
            if not arrivals:
                failures.append(f"{corner}: {pin} is on {clock}, which has no register in {name_a}")
                continue
            arrival = float(row["arrival_ns"])
            if arrival < min(arrivals):
                place = f"{min(arrivals) - arrival:.3f} ns before {name_a}'s earliest"
            elif arrival > max(arrivals):
                place = f"{arrival - max(arrivals):.3f} ns after {name_a}'s latest"
            else:
                place = f"within {name_a}'s range"
            details.append(f"  {pin:<46} {clock:<8} {arrival:7.3f} ns, {row['cells']:>2} cells "
                           f"({name_a} {min(depths)} to {max(depths)}), {place}")
            if not min(depths) <= int(row["cells"]) <= max(depths):
                failures.append(f"{corner}: {pin} is {row['cells']} cells from {clock}, every register of "
                                f"{name_a} is {min(depths)} to {max(depths)}, so it is not on a leaf of the tree")

        # SINKS OF BOTH
        shifts = [float(layout[pin]["arrival_ns"]) - float(reference[pin]["arrival_ns"])
                  for pin in reference if pin in layout]
        if shifts:
            worst = max(shifts, key=abs)
            details.append(f"  sinks of both at {corner}: {len(shifts)}, arrival change {min(shifts):+.3f} to "
                           f"{max(shifts):+.3f} ns, largest {worst:+.3f} ns")

    header = f"{'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}"
    print(f"Insertion delay and skew in ns, {name_a} against {name_b}, arrivals midway between early and late")
    print(f"{'':<24} {'':<5} {name_a:^38}  {name_b:^38}")
    print(f"{'group':<24} {'corner':<5} {header}  {header}")
    print("\n".join(table))
    print()
    print("\n".join(details))
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS every register skew of {name_b} within {arguments.bound:.3f} ns, and its new sinks on leaves "
          f"at {', '.join(arguments.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
