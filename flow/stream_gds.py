# GDS of the routed design: the DEF read through the platform's KLayout
# technology, each cell's abstract replaced by its layout.
#
#   klayout -b -r flow/stream_gds.py -rd design_def=DEF -rd lyt=LYT -rd out=GDS
#     -rd lefs='LEF ...' -rd cells='GDS ...' -rd allow_empty=REGEX

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

def_path = os.path.realpath(design_def)
def_dir = os.path.dirname(def_path)
out_path = os.path.abspath(out)
cell_files = cells.split()
empty_allowed = re.compile(allow_empty)

# The technology names its LEFs from where the layout is read, so the copy
# beside the DEF lists them relative to the DEF's folder. Read from anywhere
# else, the cells lose their vias with no more than a warning.
tree = ElementTree.parse(lyt)
lefdef = tree.getroot().find("reader-options/lefdef")
for node in lefdef.findall("lef-files"):
    lefdef.remove(node)
for lef in lefs.split():
    node = ElementTree.SubElement(lefdef, "lef-files")
    node.text = os.path.relpath(os.path.realpath(lef), def_dir)
base = tree.getroot().find("base-path")
if base is not None:
    base.text = def_dir
lyp = tree.getroot().find("layer-properties_file")
if lyp is not None:
    lyp.text = os.path.realpath(os.path.join(os.path.dirname(lyt), lyp.text))
lyt_copy = os.path.join(def_dir, os.path.basename(out_path).rsplit(".", 1)[0] + ".lyt")
tree.write(lyt_copy)

technology = pya.Technology()
technology.load(lyt_copy)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(def_path, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"stream_gds: {len(top_cells)} top cells in {def_path}")
top = top_cells[0]

# Abstracts out, layouts in: cells of the same name merge on reading.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_files:
    layout.read(path)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("stream_gds: no layout for " + " ".join(sorted(missing)))

# Only the design's own tree goes out, without cells the GDS files brought along.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(out_path)
print(f"stream_gds: {out_path}, {len(list(result.each_cell()))} cells, technology {lyt_copy}")
