#!/usr/bin/env python3
"""Toggle count and time at 1 of every net in one scope of a SAIF file, as a table.

    python3 scripts/saif_activity.py SAIF SCOPE OUT.tsv

SCOPE is the instance path of the design in the file, with '/' between levels.
"""

import re
import sys

NET = re.compile(r"^\s*\((\S+)((?:\s+\((?:T0|T1|TZ|TX|TB|TC|IG)\s+\d+\))+)\s*\)\s*$")
FIGURE = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG)\s+(\d+)\)")
SCALES = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def fail(message):
    print(f"saif_activity: {message}", file=sys.stderr)
    sys.exit(1)


def read(path, scope):
    target = scope.split("/")
    stack = []
    timescale = None
    duration = None
    nets = {}
    in_net = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            match = re.match(r"^\(TIMESCALE\s+(\d+)\s*([munpf]?s)\)$", text)
            if match:
                timescale = int(match.group(1)) * SCALES[match.group(2)]
                continue
            match = re.match(r"^\(DURATION\s+(\d+)\)$", text)
            if match:
                duration = int(match.group(1))
                continue
            if re.match(r'^\((SAIFILE|SAIFVERSION\s+"[^"]*"\)|DIRECTION\s+"[^"]*"\)|PROGRAM_NAME\s+"[^"]*"\)|'
                        r'DIVIDER\s+\S\s*\)|DESIGN\s*\S*\)|DATE\s+"[^"]*"\)|VENDOR\s+"[^"]*"\)|'
                        r'PROGRAM_VERSION\s+"[^"]*"\))$', text):
                continue
            match = re.match(r"^\(INSTANCE\s+(\S+)$", text)
            if match:
                stack.append(match.group(1))
                continue
            if text == "(NET":
                in_net = True
                continue
            if text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
                continue
            match = NET.match(text)
            if match and in_net:
                if stack != target:
                    continue
                figures = dict(FIGURE.findall(match.group(2)))
                if "TC" not in figures or "T1" not in figures:
                    fail(f"{path}:{number}: net {match.group(1)} has no TC or T1")
                name = match.group(1).replace("\\", "")
                if name in nets:
                    fail(f"{path}:{number}: net {name} given twice")
                nets[name] = (int(figures["TC"]), int(figures["T1"]), int(figures.get("TX", "0")))
                continue
            fail(f"{path}:{number}: line not understood: {text[:120]}")
    if timescale is None or duration is None or duration <= 0:
        fail(f"{path}: no TIMESCALE or DURATION")
    if not nets:
        fail(f"{path}: no net under {scope}")
    return timescale, duration, nets


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    path, scope, out = sys.argv[1:]
    timescale, duration, nets = read(path, scope)
    duration_ps = duration * timescale
    unknown = sum(1 for toggles, high, x in nets.values() if x > 0)
    with open(out, "w") as handle:
        handle.write(f"# activity of {scope} in {path}\n")
        handle.write(f"duration_ps\t{duration_ps:.0f}\n")
        handle.write("net\ttoggles\thigh_ps\n")
        for name in sorted(nets):
            toggles, high, x = nets[name]
            handle.write(f"{name}\t{toggles}\t{high * timescale:.0f}\n")
    print(f"{len(nets)} nets over {duration_ps / 1e3:.3f} ns, {unknown} with time at x")
    return 0


if __name__ == "__main__":
    sys.exit(main())
