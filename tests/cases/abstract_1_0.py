#!/usr/bin/env python3
"""Turn the LEF abstract back into the form of release 1.0: M1 to M6 blocked over the whole die, pins cut back."""
import re
import sys

# Release 1.0 pin depths, the minimum-area lengths that the pin placer gave
DEPTH = {"M4": 0.084, "M5": 0.084, "M6": 0.069}


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: abstract_1_0.py ABSTRACT.lef OUT.lef")
    text = open(sys.argv[1]).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit(f"{sys.argv[1]}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    lines = []
    pin = layer = None
    in_obs = skip = False
    cut = cleared = 0
    for line in text.split("\n"):
        words = line.replace(";", " ").split()
        if line.startswith("  PIN "):
            pin = words[1]
        elif line.startswith("  END ") and pin and words[1] == pin:
            pin = None
        elif line.strip() == "OBS":
            in_obs = True
        elif in_obs and line.strip() == "END":
            in_obs = skip = False

        if words and words[0] == "LAYER":
            layer = words[1]
            skip = False
            if in_obs and "DESIGNRULEWIDTH" in words:
                lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {size.group(1)} {size.group(2)} ;"]
                skip = True
                cleared += 1
                continue
        if skip:
            continue

        if pin and pin not in ("VDD", "VSS") and words and words[0] == "RECT" and layer in DEPTH:
            x1, y1, x2, y2 = map(float, words[1:5])
            depth = DEPTH[layer]
            if x1 == 0:
                x2 = depth
            elif x2 == width:
                x1 = width - depth
            elif y1 == 0:
                y2 = depth
            elif y2 == height:
                y1 = height - depth
            else:
                sys.exit(f"pin {pin} is not on the die edge")
            line = "        RECT  " + " ".join(number(value) for value in (x1, y1, x2, y2)) + " ;"
            cut += 1
        lines.append(line)

    if cut == 0 or cleared == 0:
        sys.exit(f"{sys.argv[1]}: {cut} pins cut back and {cleared} corridor layers blocked; nothing to turn back")
    open(sys.argv[2], "w").write("\n".join(lines))
    print(f"{sys.argv[2]}: {cut} pins cut back, {cleared} layers blocked over the die")


if __name__ == "__main__":
    main()
