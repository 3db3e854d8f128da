#!/usr/bin/env python3
"""Spoils the spare cells of a placed DEF, for the floorplan check to catch.

Every spare group west of the bank rows is taken out, so that the west of the
core has no group within reach, and one spare NAND2's input pin A is moved to
its output Y, so that the input is no longer tied and the output is driven.
"""
import re
import sys

WEST_EDGE = 22.194


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # groups west of the bank rows, by their cells' places
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    components = text[start:end].split("\n")
    spare = re.compile(r"\s*- spare_(\d+)_\S+ \S+ .*?\( (-?\d+) (-?\d+) \)")
    west = set()
    for line in components:
        match = spare.match(line)
        if match and int(match.group(2)) / dbu < WEST_EDGE:
            west.add(match.group(1))
    if not west:
        sys.exit("spares_bad: no spare group west of the bank rows")
    kept = [line for line in components if not (spare.match(line) and spare.match(line).group(1) in west)]
    removed = len(components) - len(kept)
    text = text[:start] + "\n".join(kept) + text[end:]
    text = re.sub(r"\nCOMPONENTS (\d+) ;", lambda m: f"\nCOMPONENTS {int(m.group(1)) - removed} ;", text, count=1)

    # one input moved onto its output
    victim = next(f"spare_{group:03d}_nand2_0" for group in range(1000) if f"{group:03d}" not in west
                  and f"spare_{group:03d}_nand2_0" in text)
    text, count = re.subn(rf"\( {victim} A \)", f"( {victim} Y )", text, count=1)
    if count != 1:
        sys.exit(f"spares_bad: no net on {victim} A")
    open(target, "w").write(text)
    print(f"spares_bad: {len(west)} west groups ({removed} cells) taken out, {victim} A moved to Y")


if __name__ == "__main__":
    main()
