#!/usr/bin/env python3
"""Spare flip-flops of a layout by region, on a free-running leaf of the core clock or behind a clock gate."""

import argparse
import collections
import pathlib
import re
import sys

import check_floorplan as floorplan

REGISTER = re.compile(r"ASYNC_DFF|DFF|SDF|DHL|DLL")
ENABLE_DEPTH = 3


def enable_registers(netlist, pins_of, gate):
    """Registers within a few cells upstream of a clock gate's enable."""
    registers = set()
    frontier = [netlist.net_of.get((gate, "ENA"))]
    seen = set(frontier)
    for _ in range(ENABLE_DEPTH):
        upstream = []
        for net in frontier:
            if net is None:
                continue
            inst, _ = netlist.driver(net)
            if inst == "PIN":
                continue
            master = netlist.cells[inst]
            if REGISTER.match(master):
                registers.add(inst)
                continue
            for pin, input_net in pins_of[inst]:
                if pin not in netlist.outputs[master] and input_net not in seen:
                    seen.add(input_net)
                    upstream.append(input_net)
        frontier = upstream
    return sorted(registers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, type=pathlib.Path, help="layout folder with floorplan.txt")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, help="routed DEF, default LAYOUT/6_final.def")
    parser.add_argument("--tech-lef", required=True, type=pathlib.Path, help="technology LEF, with the cells' LEFs beside it")
    parser.add_argument("--list", type=pathlib.Path, help="file for the list of flip-flops")
    parser.add_argument("--free-running", action="store_true",
                        help="fail on every spare flip-flop behind a clock gate")
    args = parser.parse_args()

    def_path = args.def_file or args.layout / "6_final.def"
    text = def_path.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    settings = floorplan.read_settings(args.layout / "floorplan.txt")
    components = floorplan.read_components(text)
    cells = {name: place[0] for name, place in components.items()}
    netlist = floorplan.Netlist(text, cells)
    netlist.read_pin_directions(args.tech_lef.parent)
    pins_of = collections.defaultdict(list)
    for (inst, pin), net in netlist.net_of.items():
        pins_of[inst].append((pin, net))

    groups = floorplan.spare_groups(cells)
    placed = floorplan.group_regions(groups, components, dbu, settings)
    flops = sorted((name, group) for group, members in groups.items() for name, kind in members.items() if kind == "dff")
    if args.list and args.list.exists():
        args.list.unlink()
    if not flops:
        print(f"FAIL  no spare flip-flop in {def_path}")
        return 1

    # each flip-flop's clock, up to the port
    rows = []
    problems = []
    for name, group in flops:
        region = placed[group][1]
        net = netlist.net_of.get((name, "CLK"))
        if net is None:
            problems.append(f"{name}: CLK pin on no net")
            continue
        try:
            port, gates, inversions, levels = netlist.trace_clock(net)
            registers = enable_registers(netlist, pins_of, gates[0]) if gates else []
        except floorplan.ClockError as error:
            problems.append(f"{name}: {error}")
            continue
        if port != floorplan.CLOCK_PORT:
            problems.append(f"{name}: on the tree of port {port}, not {floorplan.CLOCK_PORT}")
        elif inversions % 2:
            problems.append(f"{name}: on an inverted clock ({inversions} inverters)")
        elif region is None:
            problems.append(f"{name}: group {group} lies in no region of the floorplan")
        else:
            rows.append((name, group, region, "gated" if gates else "ungated", net, levels,
                         gates[0] if gates else "-", " ".join(registers) or "-"))

    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        print(f"{len(problems)} of {len(flops)} spare flip-flops not classified, no table")
        return 1

    # list and table
    if args.list:
        with args.list.open("w") as handle:
            handle.write("# flop\tgroup\tregion\tclock\tleaf_net\tlevels\tgate\tenable_registers\n")
            for row in rows:
                handle.write("\t".join(map(str, row)) + "\n")
    count = collections.Counter((row[2], row[3]) for row in rows)
    regions = [region for region in floorplan.SPARE_GROUPS if any(row[2] == region for row in rows)]
    regions += sorted({row[2] for row in rows} - set(regions))
    print(f"Spare flip-flops by clock leaf in {def_path}")
    print(f"{'region':16} {'ungated':>8} {'gated':>8} {'total':>8}")
    for region in regions + ["total"]:
        ungated = sum(n for (r, kind), n in count.items() if kind == "ungated" and region in (r, "total"))
        gated = sum(n for (r, kind), n in count.items() if kind == "gated" and region in (r, "total"))
        print(f"{region:16} {ungated:8d} {gated:8d} {ungated + gated:8d}")
    gates = collections.Counter(row[6] for row in rows if row[3] == "gated")
    print(f"{len(gates)} clock gates feed spare flip-flops" + (f", list in {args.list}" if args.list else ""))
    if not args.free_running:
        return 0

    # distance to the nearest other sink of the leaf net
    farthest = None
    for name, _, _, _, net, *_ in rows:
        x, y = components[name][1:3]
        sinks = [components[inst][1:3] for inst, pin in netlist.members[net]
                 if pin == "CLK" and inst in components and not floorplan.SPARE_NAME.fullmatch(inst)]
        if sinks:
            distance = min(abs(sx - x) + abs(sy - y) for sx, sy in sinks) / dbu
            if farthest is None or distance > farthest[0]:
                farthest = (distance, name, net)
    if farthest:
        print(f"farthest spare flip-flop from a sink of its leaf net: {farthest[1]}, {farthest[0]:.1f} um on {farthest[2]}")

    gated = [row for row in rows if row[3] == "gated"]
    for name, _, region, _, net, _, gate, _ in gated:
        print(f"FAIL  {name}: behind clock gate {gate} ({region}, leaf net {net})")
    if gated:
        print(f"{len(gated)} of {len(rows)} spare flip-flops behind a clock gate")
        return 1
    print(f"all {len(rows)} spare flip-flops on free-running leaves")
    return 0


if __name__ == "__main__":
    sys.exit(main())
