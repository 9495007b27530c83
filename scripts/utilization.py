#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import check_floorplan as floorplan


def main():
    parser = argparse.ArgumentParser(description="Reports utilization on the plan's basis and on the final layout.")
    parser.add_argument("plan", help="DEF after global placement, the plan's basis")
    parser.add_argument("final", help="DEF of the final layout")
    arguments = parser.parse_args()

    masters = floorplan.read_lef([floorplan.setting("TECH_LEF"), floorplan.setting("SC_LEF")] +
                                 floorplan.setting("ADDITIONAL_LEFS").split())
    plan = floorplan.read_def(arguments.plan)
    final = floorplan.read_def(arguments.final)

    # Plan's basis, held to the target
    print(f"plan's basis: {arguments.plan}")
    floorplan.check_utilization(plan, masters, "on the plan's basis")
    plan_value, plan_cells = floorplan.utilization(plan, masters)

    # Final layout, the figure that sign-off reports
    print(f"final layout: {arguments.final}")
    final_value, final_cells = floorplan.utilization(final, masters)
    growth = 100.0 * (final_cells / plan_cells - 1.0) if plan_cells else 0.0
    print(f"     utilization of the final layout: {final_value:.1f} % (standard cells {final_cells:.0f} um2,"
          f" {growth:+.1f} % on the plan's basis)")
    if floorplan.core_box(plan, masters) != floorplan.core_box(final, masters):
        floorplan.fail("the two layouts have different cores")

    print(f"FIGURE utilization_plan_pct {plan_value:.1f}")
    print(f"FIGURE utilization_final_pct {final_value:.1f}")
    if floorplan.failures:
        print(f"{len(floorplan.failures)} utilization checks failed")
        return 1
    print("Utilization checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
