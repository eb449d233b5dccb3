# DEF to GDS with the kit's cell layouts

import re
import sys

import pya

top_name = None
empty = re.compile(empty_cells) if empty_cells else None


def fail(message):
    print(f"def_to_gds: {message}")
    sys.exit(1)


# Read the DEF with the technology's layer map and absolute LEF paths
# The technology file names its LEFs relative to the DEF's folder, so the
# list is replaced to keep the vias of a DEF streamed from elsewhere.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name
print(f"def_to_gds: read {def_file}, top cell {top_name}, {layout.cells()} cells")

# Empty every cell but the top and the vias, then take the layouts of the kit
top = layout.top_cell()
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    placed.add(cell.name)
for path in cell_layouts.split():
    layout.read(path)
    print(f"def_to_gds: merged {path}")

# Check that every placed cell has a layout, but those allowed to stay empty
missing = []
black_boxes = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell is None:
        continue
    if cell.bbox().empty():
        if empty and empty.fullmatch(name):
            black_boxes.append(name)
        else:
            missing.append(name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(missing[:10])}")
print(f"def_to_gds: black boxes {' '.join(black_boxes) or 'none'}")

# Write the top and what it places
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(layout.cell(top_name))
output.write(gds_file)
print(f"def_to_gds: wrote {gds_file}, {output.cells()} cells")
