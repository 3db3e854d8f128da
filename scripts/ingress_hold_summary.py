"""Sums up the ingress hold tables of make ingress-hold, one line a corner: ports, slack, the register clock's lead
over the input delay's reference, hold time, uncertainty, the delay that the hold cells must give and how many a
minimum input delay would leave out. Usage: ingress_hold_summary.py FAST.tsv SLOW.tsv"""

import csv
import statistics
import sys


def summary(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"ingress_hold_summary: {path} has no port")
    lead = [float(r["clock_ps"]) - float(r["reference_ps"]) for r in rows]
    need = [float(r["need_ps"]) for r in rows]
    cells = sum(int(r["hold_cells"]) for r in rows)
    saved = {key[len("saved_at_"):]: sum(int(r[key]) for r in rows) for key in rows[0] if key.startswith("saved_at_")}
    print(f"{path}: {len(rows)} ports, {cells} hold cells")
    print(f"  slack {min(float(r['slack_ps']) for r in rows):.1f} ps worst")
    print(f"  register clock after the reference {statistics.mean(lead):.1f} ps mean ({min(lead):.1f} to {max(lead):.1f})")
    print(f"  hold time {statistics.mean(float(r['hold_time_ps']) for r in rows):.1f} ps mean, "
          f"uncertainty {statistics.mean(float(r['uncertainty_ps']) for r in rows):.1f} ps")
    print(f"  need {statistics.mean(need):.1f} ps mean, {max(need):.1f} most")
    print("  hold cells left out at a minimum input delay of " +
          ", ".join(f"{delay} ps: {count}" for delay, count in saved.items()))


for table in sys.argv[1:]:
    summary(table)
