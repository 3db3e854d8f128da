#!/usr/bin/env python3
"""Runs the GDS stack checks on small layouts made here: one clean, and one bad input for each rule."""

import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "check_stack_gds.py"
BANDS = "die 60.0 60.0\nband 10.0 20.0\nband 40.0 50.0\nfeed VDD M7 25.0 30.0\n"


def make_gds(path, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    # a clean block: M7 strap between bands, M6 wire across a band
    top.shapes(layout.layer(70, 0)).insert(db.DBox(25.0, 0.0, 25.5, 60.0))
    top.shapes(layout.layer(60, 0)).insert(db.DBox(0.0, 5.0, 60.0, 5.1))
    for layer, box in extra:
        top.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    layout.write(str(path))


CASES = {
    "clean": ([], 0),
    "m8_shape": ([((80, 0), (1.0, 1.0, 2.0, 2.0))], 1),
    "v7_cut": ([((75, 0), (1.0, 1.0, 1.1, 1.1))], 1),
    "m9_pin": ([((90, 251), (1.0, 1.0, 2.0, 2.0))], 1),
    "m7_in_band": ([((70, 0), (45.0, 10.0, 45.2, 30.0))], 1),
    "m7_pin_in_band": ([((70, 251), (19.9, 10.0, 20.1, 10.2))], 1),
}

# a bands file that cannot be read fails the check too
BAD_BANDS = "band 10.0\n"


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        bands = Path(folder) / "bands.txt"
        bands.write_text(BANDS)
        for name, (extra, expected) in CASES.items():
            gds = Path(folder) / f"{name}.gds"
            make_gds(gds, extra)
            result = subprocess.run([sys.executable, str(CHECK), str(gds), "--bands", str(bands)],
                                    capture_output=True, text=True)
            ok = result.returncode == expected
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'} {name}: exit {result.returncode}, expected {expected}")
            if not ok:
                print(result.stdout + result.stderr)
        bad_bands = Path(folder) / "bad_bands.txt"
        bad_bands.write_text(BAD_BANDS)
        result = subprocess.run([sys.executable, str(CHECK), str(Path(folder) / "clean.gds"), "--bands", str(bad_bands)],
                                capture_output=True, text=True)
        ok = result.returncode != 0
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} unreadable_bands: exit {result.returncode}, expected a failure")
    print(f"{len(CASES) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
