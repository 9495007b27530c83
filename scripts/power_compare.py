#!/usr/bin/env python3
import argparse
import json
import sys

FIGURES = [
    ("power_mw", "power at the workload (mW)"),
    ("clock_power_mw", "clock network (mW)"),
    ("sequential_power_mw", "registers (mW)"),
    ("combinational_power_mw", "logic (mW)"),
    ("macro_power_mw", "SRAMs (mW)"),
    ("leakage_power_mw", "leakage (mW)"),
    ("workload_energy_nj", "energy of the workload (nJ)"),
    ("ir_drop_pct", "worst IR drop (% of the supply)"),
    ("ir_drop_mv", "worst IR drop (mV)"),
]


def figures(path):
    with open(path) as report:
        data = json.load(report)
    missing = [name for name, label in FIGURES if name not in data.get("figures", {})]
    if missing:
        sys.exit(f"{path} has no figure {', '.join(missing)}")
    return data["name"], data["figures"]


def main():
    parser = argparse.ArgumentParser(description="Power and IR drop of a layout beside a reference layout.")
    parser.add_argument("--reference", required=True, help="report.json of the reference's sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the layout's sign-off run")
    arguments = parser.parse_args()

    reference_name, reference = figures(arguments.reference)
    name, layout = figures(arguments.report)
    print(f"{'figure':36s} {reference_name:>14s} {name:>14s} {'ratio':>7s}")
    for key, label in FIGURES:
        ratio = layout[key] / reference[key] if reference[key] else float("nan")
        print(f"{label:36s} {reference[key]:14.3f} {layout[key]:14.3f} {ratio:7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
