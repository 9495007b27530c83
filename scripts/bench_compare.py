#!/usr/bin/env python3
"""Compare the lines that the bench printed in two simulators, run by run.

Each log must hold one bench header ("test ...") and end its bench lines with
BENCH PASS. Lines after the verdict, and any before the header, belong to the
simulator and are not compared.
"""
import argparse
import sys
from pathlib import Path


def bench_lines(path):
    lines = Path(path).read_text(errors="replace").splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("test ")]
    verdicts = [index for index, line in enumerate(lines) if line in ("BENCH PASS", "BENCH FAIL")]
    if len(starts) != 1 or len(verdicts) != 1 or verdicts[0] < starts[0]:
        raise ValueError(f"{path}: no single bench header and verdict")
    return lines[starts[0]:verdicts[0] + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="folder of the first simulator's logs")
    parser.add_argument("second", help="folder of the second simulator's logs")
    parser.add_argument("runs", nargs="+", help="log names, one a run")
    args = parser.parse_args()

    failed = 0
    for run in args.runs:
        try:
            first = bench_lines(Path(args.first) / run)
            second = bench_lines(Path(args.second) / run)
        except (OSError, ValueError) as error:
            print(f"FAIL {run}: {error}")
            failed += 1
            continue
        verdicts = {first[-1], second[-1]}
        if verdicts != {"BENCH PASS"}:
            print(f"FAIL {run}: {first[-1]} and {second[-1]}")
            failed += 1
        elif first != second:
            line = next(index for index, (a, b) in enumerate(zip(first + [""], second + [""])) if a != b)
            print(f"FAIL {run}: the logs part at bench line {line + 1}")
            print(f"  {args.first}: {(first + [''])[line]}")
            print(f"  {args.second}: {(second + [''])[line]}")
            failed += 1
        else:
            print(f"PASS {run}: {len(first)} lines alike")
    if failed:
        sys.exit(f"{failed} of {len(args.runs)} runs failed or differ")


if __name__ == "__main__":
    main()
