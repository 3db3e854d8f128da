#!/usr/bin/env python3
"""Vt mix of a placed or routed DEF: SLVT cells as a share of the standard cells."""

import argparse
import re
import sys

# cells that carry no logic are not counted
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def read_components(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if inside and words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"{path}: cannot read component line: {line.strip()}")
                masters.append(words[2])
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    counts = {}
    for master in read_components(args.def_file):
        if PHYSICAL.match(master):
            continue
        match = FLAVOR.search(master)
        flavor = match.group(1) if match else "macro"
        counts[flavor] = counts.get(flavor, 0) + 1

    cells = sum(count for flavor, count in counts.items() if flavor != "macro")
    if cells == 0:
        print("FAIL vt_mix: no standard cells found")
        return 1
    share = 100.0 * counts.get("SL", 0) / cells
    for flavor in sorted(counts):
        print(f"  {flavor}: {counts[flavor]}")
    status = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"{status} vt_mix: SLVT {counts.get('SL', 0)} of {cells} cells, {share:.1f}% (at most {args.max_slvt_pct}%)")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
