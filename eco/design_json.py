"""Writes the design file of a change: design.json with every RTL and bench file that the change patches taken
from the patched copy. Usage: design_json.py DESIGN.json PATCHED_DIR OUT.json"""

import json
import sys
from pathlib import Path

PATCHED_FOLDERS = ("rtl/", "tb/", "tests/unit/")


def patched(path, folder):
    return f"{folder}/{path}" if path.startswith(PATCHED_FOLDERS) else path


def main():
    source, folder, out = sys.argv[1:]
    design = json.loads(Path(source).read_text())
    design["files"] = [patched(path, folder) for path in design["files"]]
    design["bench"]["files"] = [patched(path, folder) for path in design["bench"]["files"]]
    design["model"] = patched(design["model"], folder)
    missing = [path for path in design["files"] + design["bench"]["files"] + [design["model"]] if not Path(path).is_file()]
    if missing:
        sys.exit(f"design_json: missing {', '.join(missing)}")
    Path(out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
