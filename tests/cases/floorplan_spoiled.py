#!/usr/bin/env python3
"""An ingress pin moved to the east edge, a pin of carrier 3 moved into carrier 2's span and the ACM macro turned in
place, for the floorplan check to catch."""
import re
import sys

PIN = "s_axis_tvalid"
CARRIER_PIN = "car3_valid"
NEIGHBOUR = "car2_"
MACRO = "fakeram7_256x32"


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit("floorplan_spoiled: no DIEAREA")
    east = int(die.group(3))

    # the pin, from its west place to the east edge
    pin = re.compile(rf"(\n    - {PIN} \+ NET {PIN} .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.S)
    match = pin.search(text)
    if not match or int(match.group(2)) > east // 2:
        sys.exit(f"floorplan_spoiled: no pin {PIN} in the west half")
    x = east - int(match.group(2))
    text = text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}" + text[match.end():]

    # one pin of carrier 3 into the middle of carrier 2's span; the mean of each carrier stays in modem order
    ys = sorted(int(y) for y in re.findall(rf"\n    - {NEIGHBOUR}\S+ \+ NET .*?\+ PLACED \( -?\d+ (-?\d+) \)", text, re.S))
    pin = re.compile(rf"(\n    - {CARRIER_PIN} \+ NET {CARRIER_PIN} .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.S)
    match = pin.search(text)
    if not ys or not match:
        sys.exit(f"floorplan_spoiled: no {CARRIER_PIN} or no {NEIGHBOUR} pins")
    y = ys[len(ys) // 2]
    text = text[:match.start()] + f"{match.group(1)}{match.group(2)} {y}{match.group(4)}" + text[match.end():]

    # the macro, turned in place
    text, count = re.subn(rf"(\n    - \S+ {MACRO} \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )N ;", r"\1S ;", text, count=1)
    if count != 1:
        sys.exit(f"floorplan_spoiled: no {MACRO} placed N")

    open(target, "w").write(text)
    print(f"floorplan_spoiled: {PIN} moved to x = {x} on the east edge, {CARRIER_PIN} to y = {y} among carrier 2's "
          f"pins, {MACRO} turned to S")


if __name__ == "__main__":
    main()
