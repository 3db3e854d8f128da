#!/usr/bin/env python3
"""Routed-flow gate for CI: slack, clock tree slew, router markers and wiring faults against signoff/pending."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}


def read_pending(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        keys.append(line.split()[0])
    return keys


def listed(key, pending):
    return any(fnmatch.fnmatchcase(key, row) for row in pending)


def read_slack(path):
    rows = []
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    expected = ["stage", "mode", "corner", "setup_worst_ps", "setup_tns_ps", "hold_worst_ps", "hold_tns_ps"]
    if header != expected:
        raise ValueError(f"{path}: unexpected header {header}")
    for line in lines[1:]:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        if len(words) != len(expected):
            raise ValueError(f"{path}: cannot read line: {line}")
        rows.append(dict(zip(expected, words)))
    if not rows:
        raise ValueError(f"{path}: no slack rows")
    return rows


def read_drc_summary(path):
    """The final checks' line that the flow writes at the end of its slack table."""
    lines = [line for line in path.read_text().splitlines() if line.startswith("# unfilled")]
    if len(lines) != 1:
        raise ValueError(f"{path}: no final-check summary line")
    match = re.match(r"# unfilled row lines (\d+), wiring faults (\d+), router violations (\d+)$", lines[0])
    if not match:
        raise ValueError(f"{path}: cannot read summary line: {lines[0]}")
    return {"unfilled_rows": int(match.group(1)), "wiring_faults": int(match.group(2)),
            "router_violations": int(match.group(3))}


def read_clock_slew(path):
    """Clock tree pins over the tree's slew target, for every mode and corner."""
    rows = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"(\w+) (\w+): worst clock tree pin ([\d.]+) ps at (\S*), (\d+) pins over (\d+) ps$", line)
        if not match:
            raise ValueError(f"{path}: cannot read line: {line}")
        mode, corner, worst, pin, over, limit = match.groups()
        rows[(mode, corner)] = (float(worst), pin, int(over), int(limit))
    if not rows:
        raise ValueError(f"{path}: no clock slew rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="the flow's reports folder")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="nardoo_mcb")
    args = parser.parse_args()

    reports = Path(args.reports)
    pending = read_pending(Path(args.pending))
    failures = 0

    def judge(name, ok, key, text):
        nonlocal failures
        if ok:
            print(f"PASS {name}: {text}")
        elif listed(key, pending):
            print(f"OPEN {name}: {text} (listed as {key})")
        else:
            print(f"FAIL {name}: {text} (not listed in {args.pending})")
            failures += 1

    for row in read_slack(reports / f"{args.stage}_slack.tsv"):
        corner = CORNERS.get(row["corner"])
        if corner is None:
            raise ValueError(f"unknown corner {row['corner']}")
        for check in ("setup", "hold"):
            worst = float(row[f"{check}_worst_ps"])
            key = f"{args.design}:slack:{check}/{row['mode']}/{corner}"
            judge(f"{check}/{row['mode']}/{corner}", worst >= 0.0, key,
                  f"worst {worst:+.1f} ps, TNS {float(row[f'{check}_tns_ps']):.1f} ps")

    modes = sorted({row["mode"] for row in read_slack(reports / f"{args.stage}_slack.tsv")})
    slews = read_clock_slew(reports / f"{args.stage}_clock_slew.rpt")
    for mode in modes:
        for corner_name, corner in CORNERS.items():
            if (mode, corner_name) not in slews:
                raise ValueError(f"no clock slew row for {mode} {corner_name}")
            worst, pin, over, limit = slews[(mode, corner_name)]
            judge(f"clock_tree_slew/{mode}/{corner}", over == 0, f"clock_tree_slew/{mode}/{corner}",
                  f"{over} pins over {limit} ps, worst {worst:.1f} ps at {pin}")

    summary = read_drc_summary(reports / f"{args.stage}_slack.tsv")
    judge("router_violations", summary["router_violations"] == 0, f"{args.design}:routing:rules/x/x",
          f"{summary['router_violations']} markers")
    judge("wiring_faults", summary["wiring_faults"] == 0, f"{args.design}:routing:opens",
          f"{summary['wiring_faults']} faults")
    judge("unfilled_rows", summary["unfilled_rows"] == 0, f"{args.design}:placement:fill",
          f"{summary['unfilled_rows']} row lines")

    print("route gate: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL route gate: {error}")
        sys.exit(1)
