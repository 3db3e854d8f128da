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
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")
SPARE_AREA_PCT = (1.0, 2.0)
SPARE_REACH = 18.0
MACRO_HALO = 1.08
ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
FORBIDDEN_LAYERS = ("M8", "M9", "V7", "V8")
CLOCK_PORT = "clk"
REPEATERS = ((re.compile(r"BUF"), "buffer", "A", "Y"), (re.compile(r"(CK)?INV"), "inverter", "A", "Y"),
             (re.compile(r"ICG"), "gate", "CLK", "GCLK"))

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


def read_components(text):
    """Master, place (database units) and orientation of every placed instance."""
    components = {}
    for statement in statements(section(text, "COMPONENTS") or ""):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
    return components


class ClockError(Exception):
    pass


class Netlist:
    """Connections of a DEF, with each net's driver taken from the pin directions in the cells' LEF."""

    def __init__(self, text, cells):
        self.cells = cells
        self.net_of = {}
        self.members = {}
        for statement in statements(section(text, "NETS") or ""):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            self.members[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            for inst, pin in self.members[name]:
                self.net_of[(inst, pin)] = name
        self.input_ports = set()
        for statement in statements(section(text, "PINS") or ""):
            match = re.match(r"-\s+(\S+).*?\+ DIRECTION INPUT\b", statement, re.S)
            if match:
                self.input_ports.add(match.group(1))
        self.outputs = None
        self.drivers = {}

    def read_pin_directions(self, lef_folder):
        self.outputs = {}
        for lef in sorted(lef_folder.glob("*.lef")):
            master = pin = None
            for line in lef.read_text().splitlines():
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master, pin = words[1], None
                    self.outputs[master] = set()
                elif words[:1] == ["PIN"] and master:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                    self.outputs[master].add(pin)

    def driver(self, net):
        if net not in self.drivers:
            found = []
            for inst, pin in self.members.get(net, []):
                if inst == "PIN":
                    if pin in self.input_ports:
                        found.append((inst, pin))
                    continue
                master = self.cells.get(inst)
                if master is None:
                    raise ClockError(f"{net} has {inst} on it, which is no placed instance")
                if master not in self.outputs:
                    raise ClockError(f"{net} has {inst} on it, whose master {master} is in no LEF")
                if pin in self.outputs[master]:
                    found.append((inst, pin))
            if len(found) != 1:
                raise ClockError(f"{net} has {len(found)} drivers")
            self.drivers[net] = found[0]
        return self.drivers[net]

    def trace_clock(self, net):
        """The port at the root of a clock net, the clock gates on the way (nearest first), inverters and levels."""
        gates = []
        inversions = 0
        for levels in range(64):
            if net is None:
                raise ClockError("a clock pin on the way is on no net")
            inst, pin = self.driver(net)
            if inst == "PIN":
                return pin, gates, inversions, levels
            master = self.cells[inst]
            kind, input_pin, output_pin = next(((kind, input_pin, output_pin) for pattern, kind, input_pin, output_pin
                                                in REPEATERS if pattern.match(master)), (None, None, None))
            if pin != output_pin:
                raise ClockError(f"{net} is driven by {inst}/{pin} ({master}), not a clock buffer, inverter or gate")
            if kind == "gate":
                gates.append(inst)
            inversions += kind == "inverter"
            net = self.net_of.get((inst, input_pin))
        raise ClockError(f"no port within 64 levels above {net}")


def spare_groups(cells):
    """Spare cells by group, each with its kind."""
    groups = collections.defaultdict(dict)
    for name in cells:
        match = SPARE_NAME.fullmatch(name)
        if match:
            groups[match.group(1)][name] = match.group(2)
    return groups


def group_regions(groups, components, dbu, settings):
    """Centre (um) and floorplan region of each spare group, a bank channel before the bank row around it."""
    regions = {r[0]: [float(v) for v in r[1:5]] for r in settings["region"]}
    placed = {}
    for group, members in groups.items():
        points = [(components[name][1] / dbu, components[name][2] / dbu) for name in members]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        inside = [region for region, (x1, y1, x2, y2) in regions.items() if x1 <= x < x2 and y1 <= y < y2]
        channels = [region for region in inside if region.startswith("channel_")]
        placed[group] = ((x, y), (channels + inside + [None])[0])
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, type=pathlib.Path, help="layout folder with 3_place.def and the flow's settings")
    parser.add_argument("--tech-lef", required=True, type=pathlib.Path)
    parser.add_argument("--flow", required=True, type=pathlib.Path, help="folder of the flow scripts")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, help="placed or routed DEF, default LAYOUT/3_place.def")
    parser.add_argument("--chains", type=pathlib.Path, help="scan chains in the DEF's order, default LAYOUT/scan_chains.txt "
                        "(the clock tree stage writes LAYOUT/4_cts_scan_chains.txt)")
    parser.add_argument("--used-spares", type=pathlib.Path, help="spare cells that a metal-only change connected, one a line")
    parser.add_argument("--base-def", type=pathlib.Path, help="layout before the change, default LAYOUT/6_final.def")
    parser.add_argument("--outline", type=pathlib.Path, help="frozen die, M7 bands and feed points in the form of "
                        "LAYOUT/bands.txt, which the layout's must equal")
    parser.add_argument("--spare-groups", help="the release's own allowed groups per region, such as "
                        "west_ingress=11-17,middle_band=34-46,east_engines=49-61 (default: release 1.1's)")
    args = parser.parse_args()
    if args.spare_groups:
        for item in args.spare_groups.split(","):
            match = re.fullmatch(r"(\w+)=(\d+)-(\d+)", item)
            if not match or match.group(1) not in SPARE_GROUPS:
                check("inputs", False, f"--spare-groups item not understood: {item}")
                return 1
            SPARE_GROUPS[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    def_path = args.def_file or args.layout / "3_place.def"
    chains_path = args.chains or args.layout / "scan_chains.txt"
    needed = [def_path, args.layout / "floorplan.txt", args.layout / "bands.txt", chains_path, args.tech_lef]
    if args.used_spares:
        needed += [args.used_spares, args.base_def or args.layout / "6_final.def"]
    if args.outline:
        needed.append(args.outline)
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
    if args.outline:
        frozen = read_settings(args.outline)
        drawn = read_settings(args.layout / "bands.txt")
        changed = [key for key in ("die", "band", "feed") if not frozen[key] or frozen[key] != drawn[key]]
        frozen_die = [float(v) for v in frozen["die"][0]] if frozen["die"] else []
        if frozen_die != [round(die[2] - die[0], 3), round(die[3] - die[1], 3)]:
            changed.append("DEF die")
        check("die, M7 bands and feed points as frozen", not changed,
              f"{len(frozen['band'])} bands, {len(frozen['feed'])} feed points" + (", differ: " + ", ".join(changed) if changed else ""))

    # macros
    components = read_components(text)
    cells = {name: place[0] for name, place in components.items()}
    macros = [(name, master, x / dbu, y / dbu, orient) for name, (master, x, y, orient) in components.items()
              if master in (BANK_MACRO, ACM_MACRO)]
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
    spans = [(min(carrier_y[c]), max(carrier_y[c])) for c in sorted(carrier_y)]
    overlapping = [f"{c} and {c + 1}" for c in range(len(spans) - 1) if spans[c][0] <= spans[c + 1][1]]
    check("each carrier's pins in a span that no other carrier's pins enter", len(spans) == 8 and not overlapping,
          ", ".join(overlapping))

    # scan chains
    chains = []
    for line in chains_path.read_text().splitlines():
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
    netlist = Netlist(text, cells)
    check("chains stitched in the netlist", *chain_links(netlist, chains))

    # spare cells
    used_spares = read_used_spares(args.used_spares) if args.used_spares else None
    spare_checks(components, dbu, settings, netlist, chains, macros, args.tech_lef, used_spares,
                 args.base_def or args.layout / "6_final.def")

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


def read_used_spares(path):
    """Instance names of the spare cells that a change connected: the first word of each line, '#' lines aside."""
    names = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            names.append(words[0])
    return names


def spare_checks(components, dbu, settings, netlist, chains, macros, tech_lef, used_spares, base_def):
    """Spare groups against the plan: contents, ties, open outputs, clock, scan, regions and reach."""
    cells = {name: place[0] for name, place in components.items()}
    groups = spare_groups(cells)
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

    # Cells on the used list are judged by their own rule further down.
    used = set(used_spares or [])
    group_of = {name: group for group, members in groups.items() for name in members}

    # connections: inputs on the group's own tie cells, outputs open, clocks on the core clock's tree
    netlist.read_pin_directions(tech_lef.parent)
    untied = []
    driven = []
    unclocked = []
    for group, members in groups.items():
        for name, kind in members.items():
            if name in used:
                continue
            _, _, inputs, outputs = SPARE_GROUP.get(kind, (None, 0, (), ()))
            for pin in inputs:
                drivers = [inst for inst, p in netlist.members.get(netlist.net_of.get((name, pin)), []) if p == "L"]
                if len(drivers) != 1 or groups[group].get(drivers[0]) != "tie":
                    untied.append(f"{name}/{pin}")
            for pin in outputs:
                if (name, pin) in netlist.net_of:
                    driven.append(f"{name}/{pin}")
            if kind == "dff":
                problem = spare_clock_problem(netlist, name)
                if problem:
                    unclocked.append(f"{name}/CLK {problem}")
    check("spare inputs tied low by their group's tie cells", not untied, ", ".join(untied[:5]))
    check("spare outputs open", not driven, ", ".join(driven[:5]))
    check("spare flip-flops clocked by the core clock port", not unclocked, ", ".join(unclocked[:5]))
    on_chain = {name for _, flops in chains for name in flops}
    spares = set(group_of)
    check("no spare on a scan chain", not (spares & on_chain), ", ".join(sorted(spares & on_chain)[:5]))

    # used spares
    if used_spares is not None:
        used_checks(used_spares, components, groups, netlist, base_def)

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
    placed = group_regions(groups, components, dbu, settings)
    count = collections.Counter(region for _, region in placed.values())
    in_channel = [group for group, (_, region) in placed.items() if region and region.startswith("channel_")]
    outside = [f"{region} {count[region]} (plan {low} to {high})" for region, (low, high) in SPARE_GROUPS.items()
               if not low <= count[region] <= high]
    outside += [f"group {group} in no region" for group, (_, region) in sorted(placed.items()) if region is None]
    check("spare groups per region as planned", not outside,
          ", ".join(f"{region} {count[region]}" for region in SPARE_GROUPS) + ("; off plan: " + ", ".join(outside) if outside else ""))
    check("no spare group in a bank channel", not in_channel, ", ".join(in_channel[:5]))

    # spare gates and flip-flops used and left in each region
    tally = collections.defaultdict(collections.Counter)
    for name, group in group_of.items():
        if groups[group][name] != "tie":
            tally[placed[group][1]]["used" if name in used else "left"] += 1
    print("      spare cells (ties aside)   used   left")
    for region in [r for r in SPARE_GROUPS if r in tally] + sorted(set(tally) - set(SPARE_GROUPS), key=str):
        print(f"      {str(region):26} {tally[region]['used']:5d} {tally[region]['left']:6d}")

    # reach: every point of the standard-cell area, bank channels aside, within the
    # plan's distance of a group centre, on a 1 um raster
    regions = {r[0]: [float(v) for v in r[1:5]] for r in settings["region"]}
    core = [float(v) for v in settings["core"][0]]
    blocked = [(x - MACRO_HALO, y - MACRO_HALO, x + w + MACRO_HALO, y + h + MACRO_HALO)
               for x, y, w, h in macro_boxes(macros, tech_lef)]
    blocked += [tuple(box) for region, box in regions.items() if region.startswith("channel_")]
    worst = 0.0
    worst_point = None
    points = [centre for centre, _ in placed.values()]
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


def spare_clock_problem(netlist, name):
    """Why a spare flip-flop's clock pin is not on the core clock's tree, or None."""
    net = netlist.net_of.get((name, "CLK"))
    if net is None:
        return "on no net"
    try:
        port, _, inversions, _ = netlist.trace_clock(net)
    except ClockError as error:
        return str(error)
    if port != CLOCK_PORT:
        return f"on the tree of port {port}"
    if inversions % 2:
        return "on an inverted clock"
    return None


def used_checks(used_spares, components, groups, netlist, base_def):
    """A connected spare keeps its master and place, and at least one of its inputs or outputs has left the ties."""
    kind_of = {name: kind for members in groups.values() for name, kind in members.items()}
    not_spare = [name for name in used_spares if kind_of.get(name) not in set(SPARE_GROUP) - {"tie"}]
    check("used spares are spare gates or flip-flops of the design", not not_spare,
          f"{len(used_spares)} listed" + (", not: " + ", ".join(not_spare[:5]) if not_spare else ""))
    listed = [name for name in used_spares if name not in not_spare]

    base = read_components(base_def.read_text())
    moved = []
    for name in listed:
        if components[name][0] != SPARE_GROUP[kind_of[name]][0] or base.get(name) != components[name]:
            was = " ".join(map(str, base[name])) if name in base else "absent"
            moved.append(f"{name} {' '.join(map(str, components[name]))} (was {was})")
    check("used spares keep their master and place", bool(base) and not moved,
          f"against {base_def}" + (", changed: " + ", ".join(moved[:3]) if moved else ""))

    ties = {net for (inst, pin), net in netlist.net_of.items() if pin == "L" and kind_of.get(inst) == "tie"}
    unwired = []
    for name in listed:
        _, _, inputs, outputs = SPARE_GROUP[kind_of[name]]
        nets = [netlist.net_of.get((name, pin)) for pin in inputs + outputs]
        if not any(net is not None and net not in ties for net in nets):
            unwired.append(name)
    check("used spares connected beyond their ties", not unwired, ", ".join(unwired[:5]))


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


def chain_links(netlist, chains):
    """Each SI on the net of the stage before it, through buffers, the kit's delay cells and an even number of inverters,
    the first on its scan_in port."""
    def reaches(net, source):
        inversions = 0
        for _ in range(32):
            if net == source:
                return inversions % 2 == 0
            repeaters = [inst for inst, pin in netlist.members.get(net, []) if pin == "Y"
                         and re.match(r"BUF|HB\dxp|INV|CKINV", netlist.cells.get(inst, ""))]
            if not repeaters:
                return False
            inversions += bool(re.match(r"INV|CKINV", netlist.cells[repeaters[0]]))
            net = netlist.net_of.get((repeaters[0], "A"))
        return False

    broken = []
    for head, flops in chains:
        previous = netlist.net_of.get(("PIN", head[3]))
        for flop in flops:
            if previous is None or not reaches(netlist.net_of.get((flop, "SI")), previous):
                broken.append(f"chain {head[1]} at {flop}")
                break
            previous = netlist.net_of.get((flop, "QN"))
    return not broken and bool(chains), ", ".join(broken[:3])


if __name__ == "__main__":
    sys.exit(main())
