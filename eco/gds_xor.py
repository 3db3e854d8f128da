# XOR of two GDS files of one design, layer by layer, for the masks that a change costs.
# klayout -b -r eco/gds_xor.py -rd base=A.gds -rd changed=B.gds -rd lyp=LAYERS.lyp -rd out=REPORT.tsv
#
# Both files hold the same cell layouts under the top, so a layer differs exactly where the top's own shapes
# differ or where an instance was added, removed or moved. The cells below the top are compared shape by shape
# first; if any differs, the script stops rather than give a partial answer.

import re
import sys
import xml.etree.ElementTree as tree

import pya


def layer_names(path):
    names = {}
    for properties in tree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            label = re.sub(r"^\d+\s*/\s*\d+\s*", "", name).strip()
            names[(int(match.group(1)), int(match.group(2)))] = label
    return names


def cell_shapes(layout, cell, index):
    return pya.Region(cell.shapes(index))


def main():
    base = pya.Layout()
    base.read(base_path)
    changed = pya.Layout()
    changed.read(changed_path)
    names = layer_names(lyp)
    top_base = base.top_cell()
    top_changed = changed.top_cell()

    layers = {}
    for layout, key in ((base, "base"), (changed, "changed")):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[key] = index

    # cells below the top
    base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != top_base.cell_index()}
    changed_cells = {cell.name: cell for cell in changed.each_cell() if cell.cell_index() != top_changed.cell_index()}
    if set(base_cells) != set(changed_cells):
        sys.exit("gds_xor: the files hold different cells: "
                 + ", ".join(sorted(set(base_cells) ^ set(changed_cells))[:10]))
    for name, cell in base_cells.items():
        for key, indexes in layers.items():
            if "base" not in indexes or "changed" not in indexes:
                if ("base" in indexes and not cell.shapes(indexes["base"]).is_empty()) or \
                   ("changed" in indexes and not changed_cells[name].shapes(indexes["changed"]).is_empty()):
                    sys.exit(f"gds_xor: cell {name} has layer {key} in one file only")
                continue
            difference = cell_shapes(base, cell, indexes["base"]) ^ cell_shapes(changed, changed_cells[name], indexes["changed"])
            if not difference.is_empty():
                sys.exit(f"gds_xor: cell {name} differs on layer {key[0]}/{key[1]}")

    # instances of the top: those in one file only
    def instances(layout, top):
        found = {}
        for instance in top.each_inst():
            key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.is_regular_array())
            found.setdefault(key, []).append(instance)
        return found

    base_instances = instances(base, top_base)
    changed_instances = instances(changed, top_changed)
    only_base = [(key, len(items) - len(changed_instances.get(key, []))) for key, items in base_instances.items()
                 if len(items) > len(changed_instances.get(key, []))]
    arrays = [key for key, _ in only_base if key[2]] + [key for key in changed_instances if key[2]]
    if arrays:
        sys.exit(f"gds_xor: arrays of instances are not compared: {arrays[:3]}")
    only_changed = [(key, len(items) - len(base_instances.get(key, []))) for key, items in changed_instances.items()
                    if len(items) > len(base_instances.get(key, []))]

    rows = []
    for key in sorted(layers):
        indexes = layers[key]
        region_base = pya.Region(top_base.shapes(indexes["base"])) if "base" in indexes else pya.Region()
        region_changed = pya.Region(top_changed.shapes(indexes["changed"])) if "changed" in indexes else pya.Region()
        for (cell_name, trans, array), count in only_base:
            if "base" in indexes:
                shapes = pya.Region(base_cells[cell_name].begin_shapes_rec(indexes["base"]))
                region_base += shapes.transformed(base_instances[(cell_name, trans, array)][0].cplx_trans)
        for (cell_name, trans, array), count in only_changed:
            if "changed" in indexes:
                shapes = pya.Region(changed_cells[cell_name].begin_shapes_rec(indexes["changed"]))
                region_changed += shapes.transformed(changed_instances[(cell_name, trans, array)][0].cplx_trans)
        difference = region_base ^ region_changed
        area = difference.area() * base.dbu * base.dbu
        rows.append((key, names.get(key, ""), difference.count(), area))

    with open(out, "w") as handle:
        handle.write("layer\tdatatype\tname\txor_polygons\txor_area_um2\tmask\n")
        for (layer, datatype), name, count, area in rows:
            handle.write(f"{layer}\t{datatype}\t{name}\t{count}\t{area:.4f}\t{'differs' if count else 'same'}\n")
    changed_layers = [f"{name or f'{layer}/{datatype}'}" for (layer, datatype), name, count, area in rows if count]
    print(f"gds_xor: {len(rows)} layers compared, {len(changed_layers)} differ: {', '.join(changed_layers)}")
    print(f"gds_xor: top instances only in the base {sum(c for _, c in only_base)}, "
          f"only in the change {sum(c for _, c in only_changed)}")


base_path = globals().get("base")
changed_path = globals().get("changed")
if not base_path or not changed_path or not globals().get("lyp") or not globals().get("out"):
    sys.exit("gds_xor: give -rd base=, changed=, lyp= and out=")
main()
