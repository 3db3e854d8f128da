#!/usr/bin/env python3
"""Standard-cell leakage at SS of a layout against a base layout, from two power breakdowns (summary.tsv)."""
import argparse
import sys


def leakage(path, run):
    total = None
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["run", "section", "item", "quantity", "value"]:
            sys.exit(f"{path}: not a power breakdown summary")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
            if fields[0] == run and fields[1] == "leakage_vt" and fields[3] == "ss_mw" and fields[2] != "macro":
                total = (total or 0.0) + float(fields[4])
    if total is None:
        sys.exit(f"{path}: no leakage at SS for the {run} run")
    return total


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("base", help="summary.tsv of the base layout")
parser.add_argument("layout", help="summary.tsv of the layout judged")
parser.add_argument("--run", default="workload")
parser.add_argument("--max-share", type=float, required=True, help="largest allowed ratio to the base")
args = parser.parse_args()

base = leakage(args.base, args.run)
judged = leakage(args.layout, args.run)
share = judged / base
verdict = "PASS" if share <= args.max_share else "FAIL"
print(f"{verdict} leakage at SS ({args.run} activity, standard cells): {judged:.4f} mW against {base:.4f} mW, "
      f"{100 * share:.1f}% (at most {100 * args.max_share:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)
