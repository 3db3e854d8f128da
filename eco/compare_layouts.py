"""Compares two routed DEFs of one design: cells whose master or place differ, nets whose pins or wires differ, and
for each routing and cut layer the nets whose shapes on it differ. Usage: compare_layouts.py BASE.def CHANGED.def"""

import re
import sys
from collections import defaultdict
from pathlib import Path


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def components(text):
    cells = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if match:
            cells[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    return cells


def nets(text):
    result = {}
    for statement in re.split(r";\s*\n", section(text, "NETS")):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        body = match.group(2)
        head, _, wiring = body.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        shapes = defaultdict(set)
        for segment in re.split(r"\bNEW\b", wiring):
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            shapes[layer].add(" ".join(words[1:]))
            for via in re.findall(r"\)\s+(\S+)(?=\s|$)", segment):
                if not via.startswith("("):
                    shapes[f"via:{via}"].add(segment.strip())
        result[match.group(1)] = (pins, {layer: frozenset(items) for layer, items in shapes.items()})
    return result


def main():
    base_path, changed_path = sys.argv[1:]
    base_text = Path(base_path).read_text()
    changed_text = Path(changed_path).read_text()

    base_cells = components(base_text)
    changed_cells = components(changed_text)
    added = sorted(set(changed_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(changed_cells))
    changed = sorted(name for name in set(base_cells) & set(changed_cells) if base_cells[name] != changed_cells[name])
    print(f"cells: {len(base_cells)} before, {len(changed_cells)} after, {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} with another master or place")

    base_nets = nets(base_text)
    changed_nets = nets(changed_text)
    new_nets = sorted(set(changed_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(changed_nets))
    repinned = []
    rerouted = []
    by_layer = defaultdict(list)
    for name in sorted(set(base_nets) & set(changed_nets)):
        base_pins, base_shapes = base_nets[name]
        pins, shapes = changed_nets[name]
        if base_pins != pins:
            repinned.append(name)
        if base_shapes != shapes:
            rerouted.append(name)
            for layer in set(base_shapes) | set(shapes):
                if base_shapes.get(layer, frozenset()) != shapes.get(layer, frozenset()):
                    by_layer[layer].append(name)
    for name in new_nets:
        for layer in changed_nets[name][1]:
            by_layer[layer].append(name)
    print(f"nets: {len(new_nets)} new, {len(gone_nets)} gone, {len(repinned)} with other pins, "
          f"{len(rerouted)} of the old nets with other wires")
    untouched = [name for name in rerouted if name not in repinned]
    print(f"nets rerouted without a change of pins: {len(untouched)}" + (f" ({', '.join(untouched[:8])})" if untouched else ""))
    print("shapes that differ, by layer or via:")
    for layer in sorted(by_layer):
        print(f"  {layer}: {len(by_layer[layer])} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
