#!/usr/bin/env python3
# Broken copies of a final GDS

import argparse
import os
import sys

import klayout.db as db

from gds_layers import layer_class, read_layer_table

SITE_WIDTH = 0.48
LOGIC_CELLS = ("sg13g2_inv_", "sg13g2_buf_", "sg13g2_nand2_", "sg13g2_nor2_")


def log(message):
    print(f"gds_faults: {message}", flush=True)


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        sys.exit(f"gds_faults: no cell {top_name} in {path}")
    return layout, layout.cell(top_name)


# Find an empty spot for a square on one layer
def free_box(layout, top, layer, size):
    die = top.bbox()
    step = int(round(size / layout.dbu))
    left = die.left + 20 * step
    bottom = die.bottom + 20 * step
    for offset in range(0, 200 * step, 10 * step):
        box = db.Box(left + offset, bottom + offset, left + offset + step, bottom + offset + step)
        if top.begin_shapes_rec_touching(layer, box).at_end():
            return box
    sys.exit("gds_faults: no free spot near the lower left corner of the die")


def fixed_layers(layout, cell, table):
    names = set()
    called = set(cell.called_cells()) | {cell.cell_index()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = table.get((info.layer, info.datatype))
        if name is None or layer_class(name) == "metal":
            continue
        if any(not layout.cell(child).shapes(index).is_empty() for child in called):
            names.add(name)
    return sorted(names)


def write(layout, folder, fault, verdict, expected):
    path = os.path.join(folder, f"{fault}.gds")
    layout.write(path)
    with open(os.path.join(folder, f"{fault}.expect"), "w") as output:
        output.write("\n".join([verdict] + expected) + "\n")
    log(f"wrote {path}, expecting {verdict} with {', '.join(expected)}")


def main():
    parser = argparse.ArgumentParser(description="Write broken copies of a GDS for the layer check")
    parser.add_argument("gds")
    parser.add_argument("folder")
    parser.add_argument("--top", default="harmonic_analyzer")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()
    table = read_layer_table(args.layers)
    os.makedirs(args.folder, exist_ok=True)

    # Move one logic cell by a placement site
    layout, top = read(args.gds, args.top)
    moved = None
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(LOGIC_CELLS) and not instance.is_regular_array():
            moved = instance
            break
    if moved is None:
        sys.exit("gds_faults: no logic cell in the top cell")
    shift = int(round(SITE_WIDTH / layout.dbu))
    log(f"moving {moved.cell.name} at {moved.trans} by {SITE_WIDTH} um")
    expected = fixed_layers(layout, moved.cell, table)
    moved.trans = db.Trans(shift, 0) * moved.trans
    write(layout, args.folder, "moved_cell", "FAIL", expected)

    # Add one contact and one TopMetal1 square in the top cell
    for fault, number, size in (("contact", (6, 0), 0.16), ("top_metal1", (126, 0), 2.0)):
        layout, top = read(args.gds, args.top)
        layer = layout.layer(*number)
        box = free_box(layout, top, layer, size)
        top.shapes(layer).insert(box)
        log(f"added {table[number]} {box.to_dtype(layout.dbu)}")
        write(layout, args.folder, fault, "FAIL", [table[number]])

    # Add one Metal2 square, a metal change that must pass
    layout, top = read(args.gds, args.top)
    layer = layout.layer(10, 0)
    box = free_box(layout, top, layer, 1.0)
    top.shapes(layer).insert(box)
    log(f"added {table[(10, 0)]} {box.to_dtype(layout.dbu)}")
    write(layout, args.folder, "metal2", "PASS", [table[(10, 0)]])


if __name__ == "__main__":
    main()
