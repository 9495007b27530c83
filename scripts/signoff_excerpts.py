#!/usr/bin/env python3
"""Excerpts of whole sign-off runs for a run record.

Reads the printed output of each level's run (build/signoff/NAME.txt, as
make signoff writes it), keeps each check line (a verdict word, the check's
name and its summary) and the final verdict, and writes them under one
header.  A file with no final verdict line stops the script with an error,
so a run that did not end is never recorded as one that did.

usage: signoff_excerpts.py RUN_NAME OUTPUT FILE...
"""
import re
import sys

CHECK = re.compile(r'^(PASS|FAIL|OPEN|N/A) +[a-z_]+ ')
VERDICT = re.compile(r'^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)\b')


def excerpt(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    kept = [line for line in lines if CHECK.match(line)]
    verdicts = [line for line in lines if VERDICT.match(line)]
    if not verdicts:
        sys.exit(f'{path}: no final SIGNOFF line')
    if not kept:
        sys.exit(f'{path}: no check lines')
    return kept + [verdicts[-1]]


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    run, output, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = [f'Excerpts of the whole sign-off runs of {run} (check lines and verdicts), '
            f'written by scripts/signoff_excerpts.py from the runs\' own outputs']
    for path in paths:
        text += ['', f'== {path.rsplit("/", 1)[-1]}'] + excerpt(path)
    with open(output, 'w') as handle:
        handle.write('\n'.join(text) + '\n')


if __name__ == '__main__':
    main()
