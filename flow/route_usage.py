"""Track use of a routed DEF by 5 um tile and layer, for the congestion map.

Every wire segment of the signal nets counts its length, and every supply
stripe its length times the tracks that its width covers, in the tile where
it lies; a tile's capacity on a layer is its tracks times its length. Wires
against a layer's direction (jogs) count as well.

    python3 flow/route_usage.py TECH.lef ROUTED.def OUT.tsv
"""

import re
import sys

tech_path, def_path, out_path = sys.argv[1:4]
tile_um = 5.0
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]

# track pitch and direction of each routing layer
pitch = {}
direction = {}
current = None
with open(tech_path) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == current:
            current = None
        elif current in layers and words[0] == "DIRECTION":
            direction[current] = words[1]
        elif current in layers and words[0] == "PITCH" and current not in pitch:
            pitch[current] = [float(value) for value in words[1:] if value != ";"]
# A pitch of two figures is x then y: a horizontal layer's tracks step in y.
for layer in layers:
    if layer not in pitch or layer not in direction:
        sys.exit(f"route_usage: no pitch or direction for {layer} in {tech_path}")
    values = pitch[layer]
    pitch[layer] = values[-1] if direction[layer] == "HORIZONTAL" else values[0]

usage = {}


def add(layer, x1, y1, x2, y2, tracks):
    """Adds a segment from (x1, y1) to (x2, y2) um, times tracks, to the tiles that it crosses."""
    if layer not in pitch:
        return
    if y1 == y2:
        low, high = sorted((x1, x2))
        row = int(y1 // tile_um)
        column = int(low // tile_um)
        while low < high:
            end = min(high, (column + 1) * tile_um)
            key = (column, row, layer)
            usage[key] = usage.get(key, 0.0) + (end - low) * tracks
            low = end
            column += 1
    elif x1 == x2:
        low, high = sorted((y1, y2))
        column = int(x1 // tile_um)
        row = int(low // tile_um)
        while low < high:
            end = min(high, (row + 1) * tile_um)
            key = (column, row, layer)
            usage[key] = usage.get(key, 0.0) + (end - low) * tracks
            low = end
            row += 1


point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
units = None
die = None
section = None
statement = []
with open(def_path) as handle:
    for line in handle:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("SPECIALNETS"):
            section = "special"
        elif line.startswith("NETS"):
            section = "signal"
        elif line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
            section = None
        elif section:
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                tracks = 1.0
                if section == "special":
                    if len(words) < 2 or layer not in pitch:
                        continue
                    tracks = max(1.0, float(words[1]) / units / pitch[layer])
                previous = None
                for match in point.finditer(part):
                    x, y = match.group(1), match.group(2)
                    x = previous[0] if x == "*" else float(x) / units
                    y = previous[1] if y == "*" else float(y) / units
                    if previous is not None:
                        add(layer, previous[0], previous[1], x, y, tracks)
                    previous = (x, y)
if units is None or die is None or not usage:
    sys.exit(f"route_usage: no units, die or routed wire in {def_path}")

with open(out_path, "w") as handle:
    handle.write("x1_um\ty1_um\tx2_um\ty2_um\tlayer\tdemand_pct\n")
    for (column, row, layer), length in sorted(usage.items()):
        x1 = column * tile_um
        y1 = row * tile_um
        width = min(die[0], x1 + tile_um) - x1
        height = min(die[1], y1 + tile_um) - y1
        if width <= 0 or height <= 0:
            continue
        across = height if direction[layer] == "HORIZONTAL" else width
        along = width if direction[layer] == "HORIZONTAL" else height
        capacity = across / pitch[layer] * along
        handle.write(f"{x1:.1f}\t{y1:.1f}\t{x1 + width:.1f}\t{y1 + height:.1f}\t{layer}\t{100 * length / capacity:.1f}\n")
