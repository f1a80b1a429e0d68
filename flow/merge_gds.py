# GDS merge of the finished layout
#
# Run as: klayout -zz -r flow/merge_gds.py -rd def_file=DEF -rd output=GDS -rd top=NAME
#           -rd layer_map=MAP -rd lef_files=A,B -rd gds_files=C,D

import sys

import pya


def paths(text):
    return [path for path in text.split(",") if path]


# Read the routed design
# The LEF files are given with full paths, so the vias survive wherever the DEF lies.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = paths(lef_files)
lefdef.read_lef_with_def = False
lefdef.produce_fills = True
layout = pya.Layout()
layout.read(def_file, options)
print(f"merge_gds: read {def_file}, {layout.cells()} cells")

# Bring in the cell and SRAM layouts
for path in paths(gds_files):
    layout.read(path)
    print(f"merge_gds: merged {path}")

# Find the top cell
top_cell = layout.cell(top)
if top_cell is None:
    print(f"merge_gds: no cell named {top}")
    sys.exit(1)

# Check that every placed cell has a layout
empty = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    print(f"merge_gds: {len(empty)} cells without a layout, such as {', '.join(sorted(empty)[:10])}")
    sys.exit(1)

# Keep only the top and what it calls
for index in list(layout.each_top_cell()):
    if index != top_cell.cell_index():
        layout.delete_cell_rec(index)

layout.write(output)
print(f"merge_gds: wrote {output}")
