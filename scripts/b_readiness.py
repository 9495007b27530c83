#!/usr/bin/env python3
import argparse
import os
import sys


def read_rows(path, fields):
    rows = []
    with open(path) as listing:
        for line in listing:
            words = line.split(maxsplit=fields - 1)
            if len(words) == fields:
                rows.append(words)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Estimates the cells of the B ECO from the listings of each mode.")
    parser.add_argument("--hold-margin", type=float, required=True, help="hold slack in ns that B takes away")
    parser.add_argument("--transition-low", type=float, required=True, help="transition limit of B in ns")
    parser.add_argument("--transition-high", type=float, required=True, help="transition limit of A in ns")
    parser.add_argument("--limit", type=int, required=True, help="largest estimate in cells")
    parser.add_argument("modes", nargs="+", help="listing stem of each mode, MODE.endpoints and MODE.nets")
    arguments = parser.parse_args()

    endpoints = set()
    between = {}
    above = {}
    for stem in arguments.modes:
        mode = os.path.basename(stem)
        corners = {"slow": set(), "fast": set()}
        for corner, slack, pin in read_rows(stem + ".endpoints", 3):
            corners[corner].add(pin)
            endpoints.add(pin)
        nets = 0
        for slew, net in read_rows(stem + ".nets", 2):
            slew = float(slew)
            if slew > arguments.transition_high:
                above[net] = slew
            elif slew > arguments.transition_low:
                between[net] = slew
                nets += 1
        print(f"{mode}: hold endpoints below {arguments.hold_margin * 1000:.0f} ps,"
              f" {len(corners['slow'])} at slow and {len(corners['fast'])} at fast;"
              f" nets between {arguments.transition_low} and {arguments.transition_high} ns, {nets}")

    # One delay cell for each hold endpoint, counted once over the corners
    # and modes, and one buffer or resized driver for each net between the
    # two transition limits.
    cells = len(endpoints) + len(between)
    print(f"hold endpoints in all: {len(endpoints)}, nets in all: {len(between)}")
    if above:
        print(f"nets above {arguments.transition_high} ns, which A itself must repair: {len(above)}")
    print(f"FIGURE readiness_eco_cells {cells}")
    if cells > arguments.limit:
        print(f"FAIL estimated B ECO of {cells} cells exceeds {arguments.limit}")
        return 1
    print(f"PASS estimated B ECO of {cells} cells is within {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
