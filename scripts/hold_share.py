#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import read_def, read_lef, setting, utilization

# TARGET
SHARE_LIMIT = 8.0

# The resizer names every buffer of hold repair hold<N>, and delay cells
# serve hold repair alone, since synthesis does not use them.
HOLD_NAMES = [r"hold\d+"]
DELAY_CELLS = ["sg13g2_dlygate*"]


def main():
    parser = argparse.ArgumentParser(description="Reports the share of standard-cell area taken by hold repair.")
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--names", nargs="*", default=HOLD_NAMES,
                        help="regular expressions for the instance names of hold buffers")
    parser.add_argument("--limit", type=float, default=SHARE_LIMIT, help="largest share in percent")
    arguments = parser.parse_args()

    masters = read_lef([setting("TECH_LEF"), setting("SC_LEF")] + setting("ADDITIONAL_LEFS").split())
    design = read_def(arguments.layout)
    cell_area = utilization(design, masters)[1]
    names = [re.compile(pattern) for pattern in arguments.names]

    # Hold cells
    by_master = collections.Counter()
    area_by_master = collections.Counter()
    for name, component in design["components"].items():
        master = component["master"]
        if not (any(pattern.fullmatch(name) for pattern in names) or
                any(fnmatch.fnmatch(master, pattern) for pattern in DELAY_CELLS)):
            continue
        width, height = masters[master]["size"]
        by_master[master] += 1
        area_by_master[master] += width * height
    hold_area = sum(area_by_master.values())
    share = 100.0 * hold_area / cell_area if cell_area else 0.0

    print(f"layout: {arguments.layout}")
    print(f"rule: instances named {' or '.join(arguments.names)}, and every {' or '.join(DELAY_CELLS)} cell")
    for master, count in sorted(by_master.items()):
        print(f"  {master:24s} {count:6d} cells {area_by_master[master]:10.1f} um2")
    print(f"hold cells: {sum(by_master.values())}, {hold_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area")
    print(f"FIGURE hold_share_pct {share:.2f}")
    if not cell_area:
        print("FAIL no standard cells in the layout")
        return 1
    if share > arguments.limit:
        print(f"FAIL hold share {share:.2f} % is above {arguments.limit} %")
        return 1
    print(f"PASS hold share {share:.2f} % is within {arguments.limit} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
