#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import statistics
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import check_floorplan as floorplan

REGISTERS = floorplan.PLAIN_FLOPS + floorplan.SCAN_FLOPS


class DefError(Exception):
    pass


def matches(name, patterns):
    """A leading ! leaves out what the pattern matches."""
    found = False
    for pattern in patterns:
        if pattern.startswith("!"):
            if fnmatch.fnmatchcase(name, pattern[1:]):
                return False
        elif fnmatch.fnmatchcase(name, pattern):
            found = True
    return found


def read_components(path, masters):
    """Center of every placed component in um, with its master, after the
    COMPONENTS section is seen whole."""
    with open(path) as text:
        content = text.read()
    declared = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", content, re.M)
    if not declared or not re.search(r"^\s*END\s+COMPONENTS\b", content, re.M):
        raise DefError(f"{path} has no whole COMPONENTS section")
    design = floorplan.read_def(path)
    if len(design["components"]) != int(declared.group(1)):
        raise DefError(f"{path} declares {declared.group(1)} components and lists {len(design['components'])}")
    dbu = design["dbu"]
    centers = {}
    keepouts = []
    for name, component in design["components"].items():
        if component["master"] not in masters:
            raise DefError(f"{name} is a {component['master']}, which no LEF holds")
        if component["location"] is None:
            raise DefError(f"{name} is not placed")
        x0, y0, x1, y1 = floorplan.box_of(component, masters, dbu)
        centers[name] = (component["master"], (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu, (x0, y0, x1, y1))
        if masters[component["master"]]["class"].startswith("BLOCK"):
            left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
            keepouts.append((name, (x0 - left, y0 - bottom, x1 + right, y1 + top)))
    return centers, keepouts


def main():
    parser = argparse.ArgumentParser(
        description="Distance from each register of some groups to the nearest spare cell of each kind.")
    parser.add_argument("def_file", metavar="DEF", help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="masters of a spare group")
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--registers", nargs="+", action="append", required=True, metavar="NAME PATTERN",
                        help="a group name and the patterns of its registers; a leading ! leaves out")
    parser.add_argument("--report", help="distance of every register to each kind, tab-separated")
    arguments = parser.parse_args()

    try:
        masters = floorplan.read_lef(arguments.lef)
        centers, keepouts = read_components(arguments.def_file, masters)
    except (OSError, DefError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL the DEF can't be read: {error}")
        return 1

    failures = []
    kinds = sorted(set(arguments.cells))
    spares = {kind: [] for kind in kinds}
    spare_area = 0.0
    spare_count = 0
    groups = set()
    for name, (master, x, y, box) in centers.items():
        if not name.startswith(arguments.prefix):
            continue
        for macro, keepout in keepouts:
            if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                failures.append(f"{name} stands on {macro} or its halo")
        spare_count += 1
        width, height = masters[master]["size"]
        spare_area += width * height
        groups.add(name.rsplit("_", 1)[0])
        if master in spares:
            spares[master].append((x, y, name))
    for kind in kinds:
        if not spares[kind]:
            failures.append(f"no spare {kind} with the prefix {arguments.prefix}")
    print(f"{arguments.def_file}: {spare_count} spare cells in {len(groups)} groups, {spare_area:.0f} um2")
    for kind in kinds:
        print(f"     {kind}: {len(spares[kind])}")

    rows = []
    print(f"{'registers':<16} {'spare kind':<22} {'count':>5} {'median':>7} {'90 %':>7} {'max':>7}  farthest")
    for label, *patterns in arguments.registers:
        registers = [(name, x, y) for name, (master, x, y, box) in sorted(centers.items())
                     if not name.startswith(arguments.prefix) and matches(name, patterns)
                     and any(fnmatch.fnmatchcase(master, pattern) for pattern in REGISTERS)]
        if not registers:
            failures.append(f"no register of {label} matches {' '.join(patterns)}")
            continue
        for kind in kinds:
            if not spares[kind]:
                continue
            distances = []
            for name, x, y in registers:
                distance, nearest = min((abs(x - spare_x) + abs(y - spare_y), spare)
                                        for spare_x, spare_y, spare in spares[kind])
                distances.append((distance, name))
                rows.append(f"{label}\t{name}\t{kind}\t{nearest}\t{distance:.1f}")
            values = sorted(distance for distance, name in distances)
            ninety = values[min(len(values) - 1, int(0.9 * len(values)))]
            farthest = max(distances)
            print(f"{label:<16} {kind:<22} {len(values):5d} {statistics.median(values):7.1f} {ninety:7.1f}"
                  f" {farthest[0]:7.1f}  {farthest[1]}")

    if arguments.report:
        os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
        with open(arguments.report, "w") as report:
            report.write("group\tregister\tkind\tnearest spare\tdistance um\n")
            report.write("\n".join(rows) + "\n")
        print(f"distances of every register: {arguments.report}")
    print(f"FIGURE spare_cells {spare_count}")
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_area_um2 {spare_area:.0f}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("Spare distances measured, every kind present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
