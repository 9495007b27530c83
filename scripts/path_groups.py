#!/usr/bin/env python3
import argparse
import json
import os
import sys

# Side of each corner that the table reports
SIDES = {"slow": "max", "fast": "min"}

# Slack in ns within which two modes count as equal
TIE = 0.0005

# Sign-off's overall figures, the worst of every mode
REFERENCE = {"max": "setup_slack_ns", "min": "hold_slack_ns"}


def read_groups(path):
    groups = {}
    with open(path) as table:
        for line in table:
            if not line.strip() or line.startswith("#"):
                continue
            group, label, modes = line.rstrip("\n").split("\t")[:3]
            groups.setdefault(group, (label, modes.split(",")))
    groups["overall"] = ("All paths", None)
    return groups


def read_session(path):
    rows = {}
    with open(path) as listing:
        for line in listing:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5 and fields[4] == "0":
                mode, corner, group, side, count = fields
                rows[(group, side)] = None
                continue
            if len(fields) != 11:
                sys.exit(f"{path}: cannot read the line '{line.strip()}'")
            mode, corner, group, side, count, slack, role, start, end, launch, capture = fields
            rows[(group, side)] = {"mode": mode, "slack": float(slack), "start": start, "end": end}
    return rows


def path_text(row):
    start = row["start"].rsplit("/", 1)[0] if "/" in row["start"] else row["start"]
    return f"``{start}`` to ``{row['end']}``"


def slack_text(row):
    if row is None:
        return "none"
    return f"{row['slack']:+.3f} ({row['mode']})"


def main():
    parser = argparse.ArgumentParser(description="Tabulates the worst setup and hold path of each path group.")
    parser.add_argument("--table", required=True, help="group table that the timing sessions read")
    parser.add_argument("--output", required=True, help="reStructuredText table to write")
    parser.add_argument("--reference", help="sign-off report.json whose overall slacks are compared")
    parser.add_argument("sessions", nargs="+", help="listing of each session, MODE_CORNER.tsv")
    arguments = parser.parse_args()

    groups = read_groups(arguments.table)
    found = {(group, side): [] for group in groups for side in SIDES.values()}
    missing = []
    for path in arguments.sessions:
        rows = read_session(path)
        mode, corner = os.path.basename(path).removesuffix(".tsv").split("_")
        side = SIDES[corner]
        for group, (label, modes) in groups.items():
            if modes is not None and mode not in modes:
                continue
            if (group, "max") not in rows or (group, "min") not in rows:
                missing.append(f"{group} in {path}")
                continue
            if rows[(group, side)] is not None:
                found[(group, side)].append(rows[(group, side)])
    if missing:
        sys.exit("no result for " + ", ".join(missing))

    # The worst path of each group and side, with every mode that comes
    # within half a picosecond of it
    worst = {}
    for key, rows in found.items():
        if not rows:
            worst[key] = None
            continue
        row = dict(min(rows, key=lambda row: row["slack"]))
        modes = []
        for other in rows:
            if other["slack"] - row["slack"] < TIE and other["mode"] not in modes:
                modes.append(other["mode"])
        row["mode"] = ", ".join(modes)
        worst[key] = row

    lines = []
    heading = ["Group", "Setup, slow (ns)", "Worst setup path", "Hold, fast (ns)", "Worst hold path"]
    body = []
    for group, (label, modes) in groups.items():
        setup = worst[(group, "max")]
        hold = worst[(group, "min")]
        body.append([label, slack_text(setup), path_text(setup) if setup else "",
                     slack_text(hold), path_text(hold) if hold else ""])
    widths = [max(len(row[column]) for row in [heading] + body) for column in range(len(heading))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines.append(rule)
    lines.append("| " + " | ".join(text.ljust(width) for text, width in zip(heading, widths)) + " |")
    lines.append(rule.replace("-", "="))
    for row in body:
        lines.append("| " + " | ".join(text.ljust(width) for text, width in zip(row, widths)) + " |")
        lines.append(rule)
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if arguments.reference:
        with open(arguments.reference) as report:
            figures = json.load(report)["figures"]
        for side, key in REFERENCE.items():
            if key not in figures:
                sys.exit(f"{arguments.reference} has no figure {key}")
            ours = worst[("overall", side)]["slack"]
            print(f"{'setup' if side == 'max' else 'hold'}: {ours:+.5f} ns here, {figures[key]:+.5f} ns in sign-off's"
                  f" {key}, difference {1000 * (ours - figures[key]):+.2f} ps")


if __name__ == "__main__":
    main()
