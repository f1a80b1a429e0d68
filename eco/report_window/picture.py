# Report window fix picture
#
# Run as: klayout -zz -r eco/report_window/picture.py -rd def_file=DEF -rd lef_file=LEF -rd spares=SPARES
#         -rd nets=NETS -rd output=PNG

import re
import sys

import pya

PIXELS_HIGH = 1400
MARGIN_UM = 50.0
NEW_COLOR = 0xD62728
TAPPED_COLOR = 0x1F5FD0
CELL_COLOR = 0xC8C8C8
USED_COLORS = {"sg13g2_sdfrbpq_1": 0x2CA02C, "sg13g2_buf_4": 0xFF7F0E}
LOGIC_COLOR = 0x7040C0


def fail(message):
    print(f"picture: FAIL, {message}")
    sys.exit(1)


# Read the cell sizes
sizes = {}
master = None
for line in open(lef_file):
    words = line.split()
    if len(words) >= 2 and words[0] == "MACRO":
        master = words[1]
    elif len(words) >= 4 and words[0] == "SIZE" and master:
        sizes[master] = (float(words[1]), float(words[3]))

# Read the used cells and the changed nets
used = {}
for line in open(spares):
    words = line.split()
    if words and not words[0].startswith("#"):
        used[words[0]] = (words[2], words[4])
changed = [line.strip() for line in open(nets) if line.strip()]
if not used or not changed:
    fail("no used spare cells or changed nets")

# Read the placement and the routes of the changed nets
text = open(def_file).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = {}
for name, cell, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                   components):
    places[name] = (cell, float(x) / dbu, float(y) / dbu)
missing = [name for name in used if name not in places]
if missing:
    fail(f"used cells not in the DEF: {missing}")
nets_text = text[text.index("\nNETS"):text.index("END NETS")]
wires = {}
for block in nets_text.split(";"):
    match = re.match(r"\s*-\s+(\S+)", block)
    if not match or match.group(1) not in changed:
        continue
    segments = []
    for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)", block):
        coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
        last = None
        for x, y in coordinates:
            x = last[0] if x == "*" else float(x) / dbu
            y = last[1] if y == "*" else float(y) / dbu
            if last is not None:
                segments.append((layer, last, (x, y)))
            last = (x, y)
    wires[match.group(1)] = segments

# Frame the used cells
xs = [places[name][1] for name in used]
ys = [places[name][2] for name in used]
window = pya.DBox(min(xs) - MARGIN_UM, min(ys) - MARGIN_UM, max(xs) + MARGIN_UM, max(ys) + MARGIN_UM)

# Draw the cells, the used cells and the wires on layers of their own
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("report_window_fix")
view = pya.LayoutView()
view.show_layout(layout, False)
count = 0


def add_layer(name, fill, frame, width=1, filled=True):
    global count
    count += 1
    index = layout.layer(count, 0, name)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{count}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if filled else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return top.shapes(index)


cell_layer = add_layer("cells", CELL_COLOR, 0xA0A0A0, filled=False)
tapped_layer = add_layer("tapped nets", TAPPED_COLOR, TAPPED_COLOR)
new_layer = add_layer("new nets", NEW_COLOR, NEW_COLOR)
used_layers = {}
text_layer = add_layer("text", 0, 0x000000)
drawn = 0
for name, (cell, x, y) in places.items():
    if cell not in sizes or not window.contains(pya.DPoint(x, y)):
        continue
    width, height = sizes[cell]
    box = pya.DBox(x, y, x + width, y + height)
    if name in used:
        color = USED_COLORS.get(cell, LOGIC_COLOR)
        if color not in used_layers:
            used_layers[color] = add_layer(f"used {color:06x}", color, color, width=2)
        used_layers[color].insert(box)
    else:
        cell_layer.insert(box)
    drawn += 1
# Name each group beside its used cells
groups = {}
for name, (cell, role) in used.items():
    group = re.sub(r"^spare_([^_]+)_.*", r"\1", name) if name.startswith("spare_") else None
    groups.setdefault(group, []).append(name)
renamed = groups.pop(None, [])
for group, names in groups.items():
    members = names + (renamed if len(names) > 1 else [])
    right = max(places[name][1] + sizes[places[name][0]][0] for name in members)
    bottom = min(places[name][2] for name in members)
    label = f"group {group}: {len(members)} cells" if len(members) > 1 else f"group {group}: buf_4"
    text_layer.insert(pya.DText(label, pya.DTrans(pya.DVector(right + 2.0, bottom))))

length = {}
for net, segments in wires.items():
    shapes = new_layer if net.startswith("eco_report_window_") or "events" in net else tapped_layer
    for layer, start, end in segments:
        shapes.insert(pya.DPath([pya.DPoint(*start), pya.DPoint(*end)], 1.2))
        length[net] = length.get(net, 0.0) + abs(end[0] - start[0]) + abs(end[1] - start[1])

# Save at a fixed height
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "1")
view.set_config("default-text-size", "6")
view.max_hier()
view.zoom_box(window)
pixels_wide = int(PIXELS_HIGH * window.width() / window.height())
view.save_image(output, pixels_wide, PIXELS_HIGH)
print(f"picture: wrote {output}, {window.width():.0f} x {window.height():.0f} um, {drawn} cells, "
      f"{len(used)} used spare cells, {len(wires)} routed changed nets, {sum(length.values()):.0f} um of their wire")
