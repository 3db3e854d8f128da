"""Compares the worst setup paths of two layouts of one netlist (make setup-clocks tables): the worst endpoints of
either, with slack, launch and capture clock arrivals and data delay before and after, and the endpoints that lost
most. Usage: setup_compare.py BEFORE.tsv AFTER.tsv [COUNT]"""

import csv
import sys


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"setup_compare: {path} has no path")
    return {row["endpoint"]: row for row in rows}


def line(name, before, after):
    fields = ("slack_ps", "launch_clock_ps", "capture_clock_ps", "crpr_ps", "data_ps")
    cells = []
    for field in fields:
        old = float(before[field]) if before else float("nan")
        new = float(after[field]) if after else float("nan")
        cells.append(f"{old:8.1f} {new:8.1f}")
    start = (after or before)["startpoint"]
    return f"{'  '.join(cells)}  {start} -> {name}"


def main():
    before, after = read(sys.argv[1]), read(sys.argv[2])
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 15
    header = "   slack (ps)       launch clock      capture clock     CRPR              data              path"
    print(f"before {sys.argv[1]}, after {sys.argv[2]}, each pair before and after")
    print(header)
    print("worst of the later layout:")
    for name in sorted(after, key=lambda n: float(after[n]["slack_ps"]))[:count]:
        print(line(name, before.get(name), after[name]))
    print("worst of the earlier layout:")
    for name in sorted(before, key=lambda n: float(before[n]["slack_ps"]))[:count]:
        print(line(name, before[name], after.get(name)))
    both = [n for n in after if n in before]
    lost = sorted(both, key=lambda n: float(after[n]["slack_ps"]) - float(before[n]["slack_ps"]))[:count]
    print("lost most, of the endpoints in both tables:")
    for name in lost:
        print(line(name, before[name], after[name]))
    worst_before = min(float(r["slack_ps"]) for r in before.values())
    worst_after = min(float(r["slack_ps"]) for r in after.values())
    print(f"worst slack {worst_before:.1f} -> {worst_after:.1f} ps over {len(both)} endpoints in both tables")


main()
