#!/usr/bin/env python3
"""Stack checks on the merged GDS: no shape above M7, no block shape in a reserved M7 band."""

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the ASAP7 layer map
REMOVED_LAYERS = {"M8": 80, "M9": 90, "V7": 75, "V8": 85}
M7_LAYER = 70


def read_bands(path):
    """Band lines 'band x_low x_high' in um; the file's 'die' and 'feed' lines are passed over."""
    bands = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words or words[0] in ("die", "feed"):
                continue
            if words[0] != "band" or len(words) != 3:
                raise ValueError(f"{path}: cannot read line: {line.strip()}")
            low, high = float(words[1]), float(words[2])
            if high <= low:
                raise ValueError(f"{path}: empty band {low} {high}")
            bands.append((low, high))
    if not bands:
        raise ValueError(f"{path}: no bands")
    return bands


def shapes_on(layout, top, number):
    """All shapes of every datatype on one GDS layer, flattened into the top cell's coordinates."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number:
            region.insert(db.Region(top.begin_shapes_rec(index)))
    return region


def check_layers(layout, top):
    failures = 0
    for name, number in REMOVED_LAYERS.items():
        count = shapes_on(layout, top, number).count()
        status = "PASS" if count == 0 else "FAIL"
        failures += count != 0
        print(f"{status} layers/{name}: {count} shapes on GDS layer {number}")
    return failures


def check_bands(layout, top, bands):
    failures = 0
    m7 = shapes_on(layout, top, M7_LAYER)
    box = top.dbbox()
    for low, high in bands:
        window = db.Region(db.DBox(low, box.bottom, high, box.top).to_itype(layout.dbu))
        inside = m7 & window
        count = inside.count()
        status = "PASS" if count == 0 else "FAIL"
        failures += count != 0
        detail = ""
        if count:
            first = next(iter(inside.each())).bbox().to_dtype(layout.dbu)
            detail = f", first at {first}"
        print(f"{status} bands/{low:.3f}-{high:.3f}: {count} M7 shapes{detail}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--bands", required=True, help="the flow's bands file: 'band x_low x_high' lines in um")
    parser.add_argument("--top", help="top cell; default: the only top cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"FAIL gds: no cell {args.top}")
            return 1
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            print(f"FAIL gds: {len(tops)} top cells, name one with --top")
            return 1
        top = layout.cell(tops[0])

    failures = check_layers(layout, top)
    failures += check_bands(layout, top, read_bands(args.bands))
    print("stack checks: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
