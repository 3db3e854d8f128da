#!/usr/bin/env python3
"""Setup slack after the Vt recovery against its value before, the worst or each corner's, from the ECO stage's report."""

import argparse
import sys

HEADER = ["mode", "corner", "setup_before_ps", "setup_after_ps"]


def read_report(path):
    lines = [line for line in open(path).read().splitlines() if line.strip()]
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"{path}: unexpected header {lines[:1]}")
    rows = []
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != len(HEADER):
            raise ValueError(f"{path}: cannot read line: {line}")
        rows.append((words[0], words[1], float(words[2]), float(words[3])))
    if not rows:
        raise ValueError(f"{path}: no corner rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="reports/5_route_vt.tsv of a layout")
    parser.add_argument("--each-corner", action="store_true",
                        help="hold every corner to its own setup slack before the recovery")
    args = parser.parse_args()

    rows = read_report(args.report)
    for mode, corner, before, after in rows:
        print(f"  {mode} {corner}: {before:+.2f} ps before, {after:+.2f} ps after")

    # The stage compares in hundredths of a picosecond, as the report gives them
    if args.each_corner:
        fell = [(mode, corner, before, after) for mode, corner, before, after in rows
                if round(after * 100) < round(before * 100)]
        for mode, corner, before, after in fell:
            print(f"FAIL vt_recovery: {mode} {corner} setup {after:+.2f} ps after the recovery, {before:+.2f} ps before")
        if not fell:
            print(f"PASS vt_recovery: setup no lower than before at each of {len(rows)} corners")
        return 1 if fell else 0

    before = min(row[2] for row in rows)
    after = min(row[3] for row in rows)
    status = "PASS" if after >= before else "FAIL"
    print(f"{status} vt_recovery: worst setup {after:+.2f} ps after the recovery, {before:+.2f} ps before")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL vt_recovery: {error}")
        sys.exit(1)
