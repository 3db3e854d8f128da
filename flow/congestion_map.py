"""Congestion map of the detailed route: each 5 um tile coloured by the track
use on its busiest layer (flow/route_usage.py), from blue (empty) through
green and yellow to red (full) and magenta (over 100%). The reserved M7
bands are outlined in white.

    python3 flow/congestion_map.py USAGE.tsv BANDS.txt OUT.png
"""

import struct
import sys
import zlib

demand_path, bands_path, out_path = sys.argv[1:4]
scale = 4

tiles = {}
width_um = height_um = 0.0
with open(demand_path) as handle:
    next(handle)
    for line in handle:
        x1, y1, x2, y2, layer, percent = line.split("\t")
        key = (float(x1), float(y1), float(x2), float(y2))
        tiles[key] = max(tiles.get(key, 0.0), float(percent))
bands = []
with open(bands_path) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "die":
            width_um, height_um = float(words[1]), float(words[2])
        elif words and words[0] == "band":
            bands.append((float(words[1]), float(words[2])))
if not tiles or width_um == 0:
    sys.exit("congestion_map: no tiles or no die size")


def colour(percent):
    if percent > 100:
        return (255, 0, 255)
    stops = [(0, (20, 20, 120)), (50, (0, 170, 0)), (80, (230, 220, 0)), (100, (230, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if percent <= high:
            t = (percent - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


columns = int(width_um * scale)
rows = int(height_um * scale)
pixels = [[(0, 0, 0)] * columns for _ in range(rows)]
for (x1, y1, x2, y2), percent in tiles.items():
    rgb = colour(percent)
    for row in range(max(0, int(y1 * scale)), min(rows, int(y2 * scale))):
        line = pixels[rows - 1 - row]
        for column in range(max(0, int(x1 * scale)), min(columns, int(x2 * scale))):
            line[column] = rgb
for x1, x2 in bands:
    for x in (int(x1 * scale), min(columns - 1, int(x2 * scale))):
        for row in range(rows):
            pixels[row][x] = (255, 255, 255)

raw = b"".join(b"\x00" + bytes(value for rgb in line for value in rgb) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
worst = max(tiles.values())
print(f"congestion_map: {out_path}, {len(tiles)} tiles, busiest tile {worst:.0f}%")
