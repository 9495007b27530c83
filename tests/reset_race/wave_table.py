#!/usr/bin/env python3
"""Tabulate the race probe's WAVE lines around the first pixel reset after the start."""
import argparse
import sys

COLUMNS = ["cfg_clk", "pix_clk", "pix_rst_n", "bench_edges", "pix_sync_1", "pix_sync_2",
           "abort_rsync_1", "abort_rsync_2", "abort_sync_1", "abort_sync_2", "reg_req", "request",
           "request_sync_1", "request_sync_2", "pixel_ack", "ack_sync_1", "ack_sync_2", "state", "reg_ack"]
SHORT = ["cfg", "pix", "rst_n", "edges", "psync1", "psync2", "arsync1", "arsync2", "async1", "async2",
         "reg_req", "request", "rsync1", "rsync2", "pix_ack", "ksync1", "ksync2", "state", "reg_ack"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--after-ns", type=float, default=200.0, help="skip resets before this time")
    parser.add_argument("--before", type=float, default=30.0, help="ns shown before the fall")
    parser.add_argument("--behind", type=float, default=90.0, help="ns shown after the fall")
    args = parser.parse_args()

    events = []
    with open(args.log) as handle:
        for line in handle:
            if not line.startswith("WAVE "):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[2] not in COLUMNS:
                sys.exit(f"unparsed probe line: {line.rstrip()}")
            events.append((float(fields[1]), fields[2], fields[3]))
    if not events:
        sys.exit(f"{args.log}: no probe lines")

    falls = [time for time, name, value in events
             if name == "pix_rst_n" and value == "0" and time > args.after_ns]
    if not falls:
        sys.exit(f"{args.log}: no pixel reset after {args.after_ns} ns")
    fall = falls[0]

    state = {name: "x" for name in COLUMNS}
    rows = []
    for time, name, value in events:
        if time > fall + args.behind:
            break
        state[name] = value
        if time < fall - args.before:
            continue
        if rows and rows[-1][0] == time:
            rows[-1] = (time, dict(state))
        else:
            rows.append((time, dict(state)))

    widths = [max(len(short), 1) for short in SHORT]
    print("time (ns)  " + " ".join(short.rjust(width) for short, width in zip(SHORT, widths)))
    previous = None
    for time, values in rows:
        changed = [name for name in COLUMNS if previous is None or values[name] != previous[name]]
        previous = values
        if changed in ([], ["pix_clk"]) or (changed == ["cfg_clk"] and values["cfg_clk"] == "0"):
            continue
        print(f"{time:9.3f}  " + " ".join(values[name].rjust(width) for name, width in zip(COLUMNS, widths)))

if __name__ == "__main__":
    main()
