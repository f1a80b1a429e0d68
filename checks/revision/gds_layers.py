#!/usr/bin/env python3
# GDS layers of a metal revision

import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METAL = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"}
TOP_METAL = {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "MIM", "Vmim", "Passiv", "dfpad"}
OUTLINE = {"prBoundary"}
MAY_CHANGE = {"metal"}


class CheckError(Exception):
    pass


def log(message):
    print(f"gds_layers: {message}", flush=True)


def read_layer_table(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer table {path}: {error}")
    table = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if match and "." in name:
            table[(int(match[1]), int(match[2]))] = name
    if not table:
        raise CheckError(f"no layers in {path}")
    return table


def layer_class(name):
    if name is None:
        return "unknown"
    level = name.split(".")[0]
    if level in METAL:
        return "metal"
    if level in TOP_METAL:
        return "top-metal"
    if level in OUTLINE:
        return "outline"
    return "front-end"


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise CheckError(f"no cell {top_name} in {path}")
    return layout, layout.cell(top_name)


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def local_region(cell, index):
    if index is None:
        return db.Region()
    shapes = cell.begin_shapes_rec(index)
    shapes.max_depth = 0
    return db.Region(shapes)


def local_texts(cell, index):
    if index is None:
        return Counter()
    return Counter((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each(db.Shapes.STexts))


def instance_key(instance):
    key = (instance.cell.name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


# Cells, instances and flat counts of one file
class Hierarchy:
    def __init__(self, layout, top, layers):
        self.layout = layout
        self.top = top
        self.layers = layers
        called = set(top.called_cells()) | {top.cell_index()}
        self.cells = {layout.cell(index).name: layout.cell(index) for index in called}
        self.instances = {}
        self.boxes = {}
        multiplicity = Counter({top.name: 1})
        for index in layout.each_cell_top_down():
            if index not in called:
                continue
            cell = layout.cell(index)
            keys = Counter()
            for instance in cell.each_inst():
                key = instance_key(instance)
                keys[key] += 1
                multiplicity[instance.cell.name] += multiplicity[cell.name] * instance.size()
                if cell.name == top.name:
                    self.boxes.setdefault(key, instance.bbox())
            self.instances[cell.name] = keys
        self.multiplicity = multiplicity

        # Layers drawn by each cell, its subcells included
        self.drawn = {}
        for index in layout.each_cell_bottom_up():
            if index not in called:
                continue
            cell = layout.cell(index)
            drawn = {spec for spec, layer in layers.items() if not cell.shapes(layer).is_empty()}
            for child in cell.each_child_cell():
                drawn |= self.drawn[layout.cell(child).name]
            self.drawn[cell.name] = drawn

    def counts(self, spec):
        layer = self.layers.get(spec)
        if layer is None:
            return 0, 0
        polygons = texts = 0
        for name, cell in self.cells.items():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            text_count = sum(1 for _ in shapes.each(db.Shapes.STexts))
            polygons += self.multiplicity[name] * (shapes.size() - text_count)
            texts += self.multiplicity[name] * text_count
        return polygons, texts


# Compare the cells bottom up
def compare_cells(base, revised, specs):
    changed_layers = {}
    text_changes = Counter()
    windows = []
    identical = {}
    top_name = base.top.name
    for index in base.layout.each_cell_bottom_up():
        name = base.layout.cell(index).name
        if name not in base.cells:
            continue
        cell = base.cells[name]
        other = revised.cells.get(name)
        if other is None:
            identical[name] = False
            continue
        changed = set()
        for spec in specs:
            base_layer = base.layers.get(spec)
            revised_layer = revised.layers.get(spec)
            difference = local_region(cell, base_layer) ^ local_region(other, revised_layer)
            if not difference.is_empty():
                changed.add(spec)
                if name == top_name:
                    windows.extend(polygon.bbox() for polygon in difference.each())
            texts = local_texts(cell, base_layer)
            other_texts = local_texts(other, revised_layer)
            if texts != other_texts:
                changed.add(spec)
                text_changes[spec] += sum(((texts - other_texts) + (other_texts - texts)).values())
        instances, other_instances = base.instances[name], revised.instances[name]
        for keys, side in ((instances - other_instances, base), (other_instances - instances, revised)):
            for key in keys:
                changed |= side.drawn[key[0]]
        for key in instances & other_instances:
            if not identical.get(key[0], False):
                changed |= changed_layers[key[0]]
        identical[name] = not changed and instances == other_instances
        changed_layers[name] = changed
    return identical, changed_layers, text_changes, windows


# Flat XOR inside the windows
def window_xor(base, revised, spec, windows, threads):
    processor = db.TilingProcessor()
    processor.dbu = base.layout.dbu
    processor.threads = threads
    processor.tile_size(250.0, 250.0)
    processor.frame = windows.bbox().to_dtype(base.layout.dbu)
    for name, side in (("a", base), ("b", revised)):
        layer = side.layers.get(spec)
        if layer is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, db.RecursiveShapeIterator(side.layout, side.top, layer, windows, False))
    processor.input("w", windows)
    result = db.Region()
    processor.output("o", result)
    processor.queue("_output(o, (a ^ b) & w)")
    processor.execute(f"XOR of {spec[0]}/{spec[1]}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer for a metal revision")
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--top", default="harmonic_analyzer")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # Read the layer table and both files
    table = read_layer_table(args.layers)
    log(f"{len(table)} layers in {args.layers}")
    sides = []
    for path in (args.base, args.revised):
        log(f"reading {path}")
        layout, top = read_layout(path, args.top)
        sides.append((layout, top))
    if sides[0][0].dbu != sides[1][0].dbu:
        raise CheckError(f"database units differ, {sides[0][0].dbu} and {sides[1][0].dbu} um")
    dbu = sides[0][0].dbu
    specs = sorted(set(layers_of(sides[0][0])) | set(layers_of(sides[1][0])))
    log(f"{len(specs)} layers in the two files")

    # Walk both hierarchies
    base, revised = (Hierarchy(layout, top, layers_of(layout)) for layout, top in sides)
    log(f"base: {len(base.cells)} cells, {sum(base.instances[args.top].values())} instances in {args.top}")
    log(f"revised: {len(revised.cells)} cells, {sum(revised.instances[args.top].values())} instances in {args.top}")
    identical, changed_layers, text_changes, windows = compare_cells(base, revised, specs)
    for name in sorted(set(revised.cells) - set(base.cells)):
        identical[name] = False

    # Collect the instances that differ in the top cell
    instance_changes = Counter()
    removed = base.instances[args.top] - revised.instances[args.top]
    added = revised.instances[args.top] - base.instances[args.top]
    for keys, side in ((removed, base), (added, revised)):
        for key, count in keys.items():
            windows.append(side.boxes[key])
            for spec in side.drawn[key[0]]:
                instance_changes[spec] += count
    common = base.instances[args.top] & revised.instances[args.top]
    for key, count in common.items():
        if not identical.get(key[0], False):
            windows.append(base.boxes[key])
            for spec in changed_layers[key[0]]:
                instance_changes[spec] += count
    log(f"{sum(removed.values())} instances only in the base, {sum(added.values())} only in the revised file")
    changed_cells = sorted(name for name, same in identical.items() if not same and name != args.top)
    if changed_cells:
        log(f"{len(changed_cells)} cells differ: {', '.join(changed_cells[:10])}")

    # XOR every layer inside the merged windows
    region = db.Region(windows)
    region.merge()
    areas = {}
    if region.is_empty():
        log("no geometry differs, so no XOR is needed")
    else:
        log(f"XOR in {region.count()} windows, {region.area() * dbu * dbu:.2f} um2 in all")
        for spec in specs:
            result = window_xor(base, revised, spec, region, args.threads)
            areas[spec] = (result.area() * dbu * dbu, result.count())

    # Tabulate
    rows = []
    for spec in specs:
        name = table.get(spec)
        area, pieces = areas.get(spec, (0.0, 0))
        base_polygons, base_texts = base.counts(spec)
        revised_polygons, revised_texts = revised.counts(spec)
        changed = area > 0 or instance_changes[spec] > 0 or text_changes[spec] > 0
        rows.append({
            "layer": name or "unknown",
            "number": f"{spec[0]}/{spec[1]}",
            "class": layer_class(name),
            "changed": "yes" if changed else "no",
            "xor_area_um2": f"{area:.4f}",
            "xor_polygons": pieces,
            "instance_changes": instance_changes[spec],
            "text_changes": text_changes[spec],
            "polygons_base": base_polygons,
            "polygons_revised": revised_polygons,
            "texts_base": base_texts,
            "texts_revised": revised_texts,
        })

    columns = list(rows[0].keys())
    widths = {column: max(len(column), *(len(str(row[column])) for row in rows)) for column in columns}
    print("  ".join(column.ljust(widths[column]) for column in columns))
    for row in rows:
        print("  ".join(str(row[column]).ljust(widths[column]) for column in columns))
    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)
    log(f"wrote {args.csv}")

    # Judge
    def label(row):
        return f"{row['layer']} ({row['number']})"

    unknown = [label(row) for row in rows if row["class"] == "unknown"]
    fixed = [label(row) for row in rows
             if row["changed"] == "yes" and row["class"] not in MAY_CHANGE and row["class"] != "unknown"]
    mask_list = [f"{label(row)} {row['xor_area_um2']} um2" for row in rows
                 if row["changed"] == "yes" and row["class"] in MAY_CHANGE]
    log(f"mask list: {', '.join(mask_list) if mask_list else 'no metal or via layer changed'}")
    log(f"run time {time.time() - start:.0f} s")
    if unknown or fixed:
        problems = []
        if fixed:
            problems.append(f"fixed layers changed: {', '.join(fixed)}")
        if unknown:
            problems.append(f"layers not in the PDK table: {', '.join(unknown)}")
        log(f"FAIL, {'; '.join(problems)}")
        return 1
    log(f"PASS, {len(mask_list)} metal and via layers changed, every other layer unchanged")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        log(f"FAIL, {error}")
        sys.exit(1)
    except Exception as error:
        log(f"FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
