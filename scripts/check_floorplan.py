#!/usr/bin/env python3
"""Hold a placed design and the layout flow's settings to the floorplan and scan targets."""

import argparse
import collections
import pathlib
import re
import sys

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.05
BANK_MACRO = "fakeregfile_128x64"
ACM_MACRO = "fakeram7_256x32"
MACRO_HEIGHT = 33.6
CHANNEL = (8.5, 9.5)
BANK_ROW_WIDTH = (100.0, 106.0)
CHAINS = 16

# Spare groups: the cells of one group, each with its input and output pins,
# and the plan's figures (doc/plan.rst, Spare cells)
SPARE_GROUP = {
    "nand2": ("NAND2x1_ASAP7_75t_L", 2, ("A", "B"), ("Y",)),
    "nor2": ("NOR2x1_ASAP7_75t_L", 2, ("A", "B"), ("Y",)),
    "inv": ("INVx2_ASAP7_75t_L", 3, ("A",), ("Y",)),
    "aoi21": ("AOI21x1_ASAP7_75t_L", 1, ("A1", "A2", "B"), ("Y",)),
    "oai21": ("OAI21x1_ASAP7_75t_L", 1, ("A1", "A2", "B"), ("Y",)),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 1, ("A1", "A2", "B1", "B2"), ("Y",)),
    "ao22": ("AO22x1_ASAP7_75t_L", 1, ("A1", "A2", "B1", "B2"), ("Y",)),
    "buf": ("BUFx2_ASAP7_75t_L", 2, ("A",), ("Y",)),
    "dff": ("DFFHQNx1_ASAP7_75t_L", 2, ("D",), ("QN",)),
    "tie": ("TIELOx1_ASAP7_75t_L", 2, (), ()),
}
SPARE_GROUPS = {"west_ingress": (8, 14), "bank_north": (0, 0), "bank_south": (0, 0),
                "middle_band": (36, 48), "east_engines": (40, 52)}
SPARE_AREA_PCT = (1.0, 2.0)
SPARE_REACH = 18.0
MACRO_HALO = 1.08
ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
FORBIDDEN_LAYERS = ("M8", "M9", "V7", "V8")

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")


def read_settings(path):
    settings = collections.defaultdict(list)
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            settings[words[0]].append(words[1:])
    return settings


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def overlaps(a1, a2, b1, b2):
    return min(a2, b2) - max(a1, b1) > 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, type=pathlib.Path, help="layout folder with 3_place.def and the flow's settings")
    parser.add_argument("--tech-lef", required=True, type=pathlib.Path)
    parser.add_argument("--flow", required=True, type=pathlib.Path, help="folder of the flow scripts")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, help="placed DEF, default LAYOUT/3_place.def")
    args = parser.parse_args()

    def_path = args.def_file or args.layout / "3_place.def"
    needed = [def_path, args.layout / "floorplan.txt", args.layout / "bands.txt", args.layout / "scan_chains.txt", args.tech_lef]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        check("inputs", False, "missing " + ", ".join(missing))
        return 1

    text = def_path.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    settings = read_settings(args.layout / "floorplan.txt")
    core = [float(v) for v in settings["core"][0]]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # utilization and outline
    cell_area = float(settings["cell_area_um2"][0][0])
    macro_area = float(settings["macro_area_um2"][0][0])
    utilization = (cell_area + macro_area) / (core_width * core_height)
    check("utilization at the floorplan", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{100 * utilization:.1f}% (target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")
    aspect = core_width / core_height
    check("outline 4:3, wider than tall", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.3f}")

    # macros
    components = section(text, "COMPONENTS") or ""
    macros = []
    cells = {}
    for statement in statements(components):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        cells[name] = master
        if master in (BANK_MACRO, ACM_MACRO):
            macros.append((name, master, int(x) / dbu, int(y) / dbu, orient))
    banks = [m for m in macros if m[1] == BANK_MACRO]
    check("macro count", len(banks) == 16 and sum(m[1] == ACM_MACRO for m in macros) == 1,
          f"{len(banks)} buffer macros, {len(macros) - len(banks)} ACM")
    bad_orient = [m[0] for m in macros if m[4] not in ("N", "FN")]
    check("macro orientations N or MY only", not bad_orient, ", ".join(bad_orient))
    flush = []
    for name, master, x, y, orient in banks:
        south = abs(y - core[1]) < 0.05
        north = abs(y + MACRO_HEIGHT - core[3]) < 0.05
        if not (south or north):
            flush.append(name)
    check("bank rows flush with the north and south core edges", not flush, ", ".join(flush))
    pairs = []
    for row in (core[1], core[3] - MACRO_HEIGHT):
        in_row = sorted((m for m in banks if abs(m[3] - row) < 0.05), key=lambda m: m[2])
        for west, east in zip(in_row[0::2], in_row[1::2]):
            gap = east[2] - (west[2] + 8.36)
            pairs.append(west[4] == "FN" and east[4] == "N" and CHANNEL[0] <= gap <= CHANNEL[1])
        if in_row:
            width = in_row[-1][2] + 8.36 - in_row[0][2]
            check(f"bank row at y={row:.2f} width", BANK_ROW_WIDTH[0] <= width <= BANK_ROW_WIDTH[1], f"{width:.2f} um")
    check("bank macros face each other across a 9 um channel", len(pairs) == 8 and all(pairs),
          f"{sum(pairs)} of {len(pairs)} banks")
    m4 = re.search(r"TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER M4", text)
    off_track = [m[0] for m in macros if m4 and (round(m[3] * dbu) + 12 - int(m4.group(1))) % int(m4.group(2))]
    check("macro pins on M4 tracks", m4 is not None and not off_track, ", ".join(off_track))

    # bands and blockages
    bands = [tuple(float(v) for v in b) for b in read_settings(args.layout / "bands.txt")["band"]]
    band_share = sum(b[1] - b[0] for b in bands) / die[2] if bands else 0
    check("M7 bands take a third of the width", bands and abs(band_share - 1 / 3) < 0.02, f"{len(bands)} bands, {100 * band_share:.1f}%")
    blockages = section(text, "BLOCKAGES") or ""
    m7_blocks = [[int(v) / dbu for v in r] for r in
                 re.findall(r"LAYER M7.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages)]
    covered = [any(r[0] <= b[0] + 1e-3 and r[2] >= b[1] - 1e-3 and r[1] <= die[1] + 1e-3 and r[3] >= die[3] - 1e-3
                   for r in m7_blocks) for b in bands]
    check("routing blockage on M7 over every band", bands and all(covered), f"{sum(covered)} of {len(bands)}")
    placement_blocks = len(re.findall(r"- PLACEMENT", blockages))
    check("channel placement blockages", placement_blocks >= 8, f"{placement_blocks}")
    intrusions = []
    for name in ("SPECIALNETS", "NETS"):
        body = section(text, name) or ""
        for x1, x2, width in wire_spans(body, "M7"):
            for band in bands:
                if overlaps(x1 - width / 2, x2 + width / 2, band[0] * dbu, band[1] * dbu):
                    intrusions.append(f"{name} x {x1 / dbu:.2f}")
    check("bands free of M7 shapes", not intrusions, ", ".join(intrusions[:5]))

    # pins
    pins = section(text, "PINS") or ""
    wrong = []
    carrier_y = collections.defaultdict(list)
    count = 0
    for statement in statements(pins):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layer = re.search(r"LAYER (\S+)", statement)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if "USE POWER" in statement or "USE GROUND" in statement or not layer or not place:
            continue
        count += 1
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        side = "west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else "south" if y <= die[1] + 0.5 else "north"
        if name.startswith("s_axis_"):
            want = ("west", {"M4", "M6"})
        elif re.match(r"car\d_", name):
            want = ("east", {"M4", "M6"})
            carrier_y[int(name[3])].append(y)
        else:
            want = ("south", {"M5"})
        if side != want[0] or layer.group(1) not in want[1]:
            wrong.append(f"{name} {side} {layer.group(1)}")
    check("pin sides and layers", count > 0 and not wrong, f"{count} pins" + (", wrong: " + ", ".join(wrong[:5]) if wrong else ""))
    order = [sum(carrier_y[c]) / len(carrier_y[c]) for c in sorted(carrier_y)]
    check("carriers in modem order, carrier 0 at the north end", len(order) == 8 and order == sorted(order, reverse=True))

    # scan chains
    chains = []
    for line in (args.layout / "scan_chains.txt").read_text().splitlines():
        if line.startswith("chain "):
            chains.append((line.split(), []))
        elif line.startswith("  ") and chains:
            chains[-1][1].append(line.strip())
    check("16 scan chains", len(chains) == CHAINS, f"{len(chains)}")
    clocks = collections.Counter(head[2] for head, _ in chains)
    check("15 chains on one clock and one on the other", sorted(clocks.values()) == [1, 15], dict(clocks).__repr__())
    on_chain = collections.Counter(name for _, flops in chains for name in flops)
    scan_flops = {name for name, master in cells.items() if master.startswith("SDFH")}
    repeated = [name for name, n in on_chain.items() if n > 1]
    off_chain = scan_flops - set(on_chain)
    unknown = set(on_chain) - scan_flops
    check("every scan flop on exactly one chain", scan_flops and not repeated and not off_chain and not unknown,
          f"{len(scan_flops)} scan flops, {len(off_chain)} off chain, {len(repeated)} repeated, {len(unknown)} not scan flops")
    check("chains stitched in the netlist", *chain_links(text, chains, cells))

    # spare cells
    spare_checks(text, dbu, settings, cells, chains, macros, args.tech_lef)

    # routing layers
    lef_layers = set(re.findall(r"^LAYER (\S+)", args.tech_lef.read_text(), re.M))
    extra = [layer for layer in FORBIDDEN_LAYERS if layer in lef_layers]
    check("technology without M8, M9, V7, V8", not extra, ", ".join(extra))
    used = set(re.findall(r"\b(M\d+)\b", text))
    check("DEF uses M1 to M7 only", used <= ALLOWED_LAYERS, ", ".join(sorted(used - ALLOWED_LAYERS)))
    tops = []
    for script in sorted(args.flow.glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers[^\n]*?-(?:signal|clock)\s+(\S+)-(\S+)", script.read_text()):
            tops.append((script.name, match.group(2)))
    check("flow routes on M1 to M7 only", tops and all(top in ALLOWED_LAYERS for _, top in tops),
          ", ".join(f"{name} {top}" for name, top in tops))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def spare_checks(text, dbu, settings, cells, chains, macros, tech_lef):
    """Spare groups against the plan: contents, ties, open outputs, clock, scan, regions and reach."""
    components = section(text, "COMPONENTS") or ""
    position = {}
    for statement in statements(components):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            position[match.group(1)] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    groups = collections.defaultdict(dict)
    for name in cells:
        match = re.fullmatch(r"spare_(\d+)_([a-z0-9]+)_(\d+)", name)
        if match:
            groups[match.group(1)][name] = match.group(2)
    if not groups:
        check("spare groups", False, "no spare cell in the design")
        return

    # contents
    wrong = []
    for group, members in sorted(groups.items()):
        for kind, (master, count, _, _) in SPARE_GROUP.items():
            have = [name for name, k in members.items() if k == kind]
            if len(have) != count or any(cells[name] != master for name in have):
                wrong.append(f"group {group} {kind}")
        extra = [name for name, kind in members.items() if kind not in SPARE_GROUP]
        wrong.extend(extra)
    check("spare groups hold the planned cells", not wrong, f"{len(groups)} groups" + (", wrong: " + ", ".join(wrong[:5]) if wrong else ""))

    # connections: inputs on the group's own tie cells, outputs open, clocks on the core clock
    nets = section(text, "NETS") or ""
    net_of = {}
    members_of = {}
    for statement in statements(nets):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        members_of[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        for inst, pin in members_of[name]:
            net_of[(inst, pin)] = name
    clock_net = net_of.get(("PIN", "clk"))
    untied = []
    driven = []
    unclocked = []
    for group, members in groups.items():
        for name, kind in members.items():
            _, _, inputs, outputs = SPARE_GROUP.get(kind, (None, 0, (), ()))
            for pin in inputs:
                drivers = [inst for inst, p in members_of.get(net_of.get((name, pin)), []) if p == "L"]
                if len(drivers) != 1 or groups[group].get(drivers[0]) != "tie":
                    untied.append(f"{name}/{pin}")
            for pin in outputs:
                if (name, pin) in net_of:
                    driven.append(f"{name}/{pin}")
            if kind == "dff" and (clock_net is None or net_of.get((name, "CLK")) != clock_net):
                unclocked.append(f"{name}/CLK")
    check("spare inputs tied low by their group's tie cells", not untied, ", ".join(untied[:5]))
    check("spare outputs open", not driven, ", ".join(driven[:5]))
    check("spare flip-flops clocked by the core clock port", not unclocked, ", ".join(unclocked[:5]))
    on_chain = {name for _, flops in chains for name in flops}
    spares = {name for members in groups.values() for name in members}
    check("no spare on a scan chain", not (spares & on_chain), ", ".join(sorted(spares & on_chain)[:5]))

    # area against the design's standard cells
    sizes = {}
    lef_text = ""
    for lef in sorted(tech_lef.parent.glob("asap7sc7p5t_*_L_*.lef")):
        lef_text += lef.read_text()
    for macro, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.S | re.M):
        sizes[macro] = float(width) * float(height)
    spare_area = sum(sizes.get(cells[name], 0.0) for name in spares)
    cell_area = float(settings["cell_area_um2"][0][0])
    share = 100 * spare_area / cell_area
    check("spare area share of the synthesized cell area", SPARE_AREA_PCT[0] <= share <= SPARE_AREA_PCT[1],
          f"{spare_area:.1f} um2, {share:.2f}% of {cell_area:.0f} um2")

    # regions and channels
    regions = {r[0]: [float(v) for v in r[1:5]] for r in settings["region"]}
    centres = {}
    for group, members in groups.items():
        points = [position[name] for name in members if name in position]
        centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    count = collections.Counter()
    in_channel = []
    for group, (x, y) in centres.items():
        for region, (x1, y1, x2, y2) in regions.items():
            if x1 <= x < x2 and y1 <= y < y2:
                if region.startswith("channel_"):
                    in_channel.append(group)
                else:
                    count[region] += 1
    outside = [f"{region} {count[region]} (plan {low} to {high})" for region, (low, high) in SPARE_GROUPS.items()
               if not low <= count[region] <= high]
    check("spare groups per region as planned", not outside,
          ", ".join(f"{region} {count[region]}" for region in SPARE_GROUPS) + ("; off plan: " + ", ".join(outside) if outside else ""))
    check("no spare group in a bank channel", not in_channel, ", ".join(in_channel[:5]))

    # reach: every point of the standard-cell area, bank channels aside, within the
    # plan's distance of a group centre, on a 1 um raster
    core = [float(v) for v in settings["core"][0]]
    blocked = [(x - MACRO_HALO, y - MACRO_HALO, x + w + MACRO_HALO, y + h + MACRO_HALO)
               for x, y, w, h in macro_boxes(macros, tech_lef)]
    blocked += [tuple(box) for region, box in regions.items() if region.startswith("channel_")]
    worst = 0.0
    worst_point = None
    points = list(centres.values())
    y = core[1] + 0.5
    while y < core[3]:
        x = core[0] + 0.5
        while x < core[2]:
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blocked):
                distance = min((px - x) ** 2 + (py - y) ** 2 for px, py in points) ** 0.5
                if distance > worst:
                    worst, worst_point = distance, (x, y)
            x += 1.0
        y += 1.0
    check(f"every point of the cell area within {SPARE_REACH:.0f} um of a spare group", worst <= SPARE_REACH,
          f"farthest {worst:.1f} um at ({worst_point[0]:.1f}, {worst_point[1]:.1f})" if worst_point else "no point sampled")


def macro_boxes(macros, tech_lef):
    """x, y, width and height of each macro, from the size in its LEF beside the technology LEF."""
    boxes = []
    for name, master, x, y, orient in macros:
        lef = tech_lef.parent / f"{master}.lef"
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read_text()) if lef.is_file() else None
        if size is None:
            raise SystemExit(f"no size for {master} in {lef}")
        boxes.append((x, y, float(size.group(1)), float(size.group(2))))
    return boxes


def wire_spans(body, layer):
    """x extents of vertical wires on a layer, in database units, with their width."""
    spans = []
    for match in re.finditer(rf"{layer} (\d+)\s+(?:\+ SHAPE \S+ )?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)", body):
        width, x1, _, x2, _ = match.groups()
        x2 = x1 if x2 == "*" else x2
        spans.append((min(int(x1), int(x2)), max(int(x1), int(x2)), int(width)))
    for match in re.finditer(rf"(?:ROUTED|NEW) {layer}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)", body):
        x1, _, x2, _ = match.groups()
        x2 = x1 if x2 == "*" else x2
        spans.append((min(int(x1), int(x2)), max(int(x1), int(x2)), 0))
    return spans


def chain_links(text, chains, cells):
    """Each SI on the net of the stage before it, through buffers, the first on its scan_in port."""
    nets = section(text, "NETS") or ""
    net_of = {}
    members = {}
    ports = {}
    for statement in statements(nets):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        members[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        for inst, pin in members[name]:
            if inst == "PIN":
                ports[pin] = name
            else:
                net_of[(inst, pin)] = name

    def reaches(net, source):
        for _ in range(8):
            if net == source:
                return True
            buffers = [inst for inst, pin in members.get(net, []) if pin == "Y" and cells.get(inst, "").startswith("BUF")]
            if not buffers:
                return False
            net = net_of.get((buffers[0], "A"))
        return False

    broken = []
    for head, flops in chains:
        previous = ports.get(head[3])
        for flop in flops:
            if previous is None or not reaches(net_of.get((flop, "SI")), previous):
                broken.append(f"chain {head[1]} at {flop}")
                break
            previous = net_of.get((flop, "QN"))
    return not broken and bool(chains), ", ".join(broken[:3])


if __name__ == "__main__":
    sys.exit(main())
