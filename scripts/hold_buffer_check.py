#!/usr/bin/env python3
"""Hold buffers of a layout, from its hold-buffer report (make hold-report), against a largest count."""
import argparse
import re
import sys

HEADER = ["class", "chains", "buffers", "area_um2"]
ROW = re.compile(r"(?P<name>\S.*?)\s+(?P<chains>\d+)\s+(?P<buffers>\d+)\s+\d+\.\d$")
TOTAL = re.compile(r"total\s+(?P<buffers>\d+)\s+\d+\.\d$")


def fail(text):
    print(f"FAIL hold buffers: {text}")
    sys.exit(1)


def read_total(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split() != HEADER:
        fail(f"{path} does not begin with the report's header line")

    # The total must be the last line and the sum of the classes above it.
    classes = 0
    total = None
    for number, line in enumerate(lines[1:], 2):
        if total is not None:
            fail(f"{path}:{number}: a line after the total: {line}")
        match = TOTAL.match(line)
        if match:
            total = int(match["buffers"])
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line}")
        classes += int(match["buffers"])
    if total is None:
        fail(f"{path} has no total line")
    if total != classes:
        fail(f"{path}: the classes add up to {classes} buffers, the total line gives {total}")
    return total


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="the layout's reports/6_final_hold_buffers.rpt")
parser.add_argument("--max", type=int, required=True, help="largest allowed number of hold buffers")
args = parser.parse_args()

count = read_total(args.report)
if count > args.max:
    fail(f"{count} in {args.report}, over the limit of {args.max}")
print(f"PASS hold buffers: {count} in {args.report}, at most {args.max}")
