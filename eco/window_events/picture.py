# Window events ECO picture
#
# Run as: klayout -zz -r eco/window_events/picture.py -rd shapes=SHAPES -rd output=PNG

import sys

import pya

PIXELS_WIDE = 1800
MARGIN = 60.0
TEXT = 24.0
UNIT_COLORS = [0x1F5FD0, 0xD62728, 0x2CA02C, 0x8C564B, 0x7040C0, 0x000000]
KIND_COLORS = {"clock_buffer": 0xC020C0, "buffer": 0xFF7F0E, "guard": 0x009A9A, "unclassified": 0x808080}


def blend(color, share):
    parts = [(color >> shift) & 0xFF for shift in (16, 8, 0)]
    parts = [round(part + (255 - part) * share) for part in parts]
    return (parts[0] << 16) | (parts[1] << 8) | parts[2]


def boxes(kind):
    return [pya.DBox(*map(float, fields[1:5])) for fields in records if fields[0] == kind]


# Read the shapes
records = [line.split() for line in open(shapes) if line.strip()]
source = next(fields[1] for fields in records if fields[0] == "layout")
die = boxes("die")[0]
core = boxes("core")[0]
corridor = boxes("corridor")[0]
macros = boxes("macro")
fences = boxes("fence")
groups = []
group_counts = {}
cells = {}
wires = {}
for fields in records:
    if fields[0] == "group":
        groups.append((fields[1], " ".join(fields[3:])))
        group_counts[fields[1]] = int(fields[2])
    elif fields[0] == "cell":
        cells.setdefault(fields[1], []).append(pya.DBox(*map(float, fields[2:6])))
    elif fields[0] == "wire":
        wires.setdefault(fields[1], []).append(pya.DBox(*map(float, fields[2:6])))
stitches = [pya.DEdge(*map(float, fields[1:5])) for fields in records if fields[0] == "stitch"]
anchors = boxes("anchor")
if not cells:
    print(f"picture: no ECO cells in {shapes}")
    sys.exit(1)

# Frame the change
# The window leaves out a new cell with no other new cell within 150 um, so that a lone buffer far off does not
# widen it. That cell still shows on the whole die.
centers = [box.center() for group in cells.values() for box in group]
near = [point for point in centers
        if any(other is not point and point.distance(other) <= 150.0 for other in centers)] or centers
window = pya.DBox()
for point in near:
    window += point
window = window.enlarged(40.0, 40.0) & die
inside = sum(1 for point in centers if window.contains(point))

# Fit the close-up below the die
slot_width = 0.5 * die.width()
slot_height = 1.1 * die.height()
magnification = min(slot_width / window.width(), slot_height / window.height())
close_origin = pya.DPoint(die.left, die.bottom - 4 * MARGIN - magnification * window.height())
close_up = pya.DCplxTrans(magnification, 0, False,
                          close_origin - pya.DPoint(window.left * magnification, window.bottom * magnification))
close_frame = close_up * window
print(f"picture: close-up of {window.width():.0f} x {window.height():.0f} um at {magnification:.2f} times "
      f"holds {inside} of {len(centers)} new cells")

# Make the layers
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco_window_events")
view = pya.LayoutView()
view.show_layout(layout, False)
layer_count = 0


def add_layer(name, fill, frame, width=1, filled=True):
    global layer_count
    layer_count += 1
    index = layout.layer(layer_count, 0, name)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_count}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if filled else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return top.shapes(index)


macro_layer = add_layer("macro", 0xE4E4E4, 0xC4C4C4)
corridor_layer = add_layer("corridor", 0xFFF1D6, 0xFFF1D6)
fence_layer = add_layer("fence", 0xFBD9A0, 0xE8B870)
core_layer = add_layer("core", 0, 0x808080, filled=False)
die_layer = add_layer("die", 0, 0x404040, width=2, filled=False)
frame_layer = add_layer("frame", 0, 0x606060, filled=False)
# Keep the buffers' colours fixed and give the units theirs in order
colors = {}
units = [group for group, _ in groups if group not in KIND_COLORS]
for position, group in enumerate(units):
    colors[group] = UNIT_COLORS[min(position, len(UNIT_COLORS) - 1)]
for group, _ in groups:
    colors.setdefault(group, KIND_COLORS.get(group))
wire_layers = {}
cell_layers = {}
for group, _ in groups:
    wire_layers[group] = add_layer(f"{group} wires", blend(colors[group], 0.45), blend(colors[group], 0.45))
for group, _ in groups:
    cell_layers[group] = add_layer(f"{group} cells", colors[group], colors[group], width=2)
stitch_layer = add_layer("scan stitch", 0x000000, 0x000000)
anchor_layer = add_layer("released flop", 0xFFFFFF, 0x000000, width=2)
ink_layer = add_layer("text", 0x000000, 0x000000)


# Draw the layout twice, whole and close up
def draw(shapes, items, transform, clip):
    for item in items:
        part = item & clip
        if not part.empty():
            shapes.insert(transform * part)


for transform, clip in ((pya.DCplxTrans(), die), (close_up, window)):
    draw(macro_layer, macros, transform, clip)
    draw(corridor_layer, [corridor], transform, clip)
    draw(fence_layer, fences, transform, clip)
    draw(core_layer, [core], transform, clip)
    for group, _ in groups:
        draw(wire_layers[group], wires.get(group, []), transform, clip)
        draw(cell_layers[group], cells.get(group, []), transform, clip)
    draw(anchor_layer, anchors, transform, clip)
    for edge in stitches:
        if clip.contains(edge.p1) and clip.contains(edge.p2):
            stitch_layer.insert(pya.DPath([transform * edge.p1, transform * edge.p2], 3.0))
die_layer.insert(die)
frame_layer.insert(window)
frame_layer.insert(close_frame)
frame_layer.insert(pya.DPath([window.p1, pya.DPoint(close_frame.left, close_frame.top)], 0))
frame_layer.insert(pya.DPath([pya.DPoint(window.right, window.bottom), close_frame.p2], 0))


# Write text and scale bars
def text(words, x, y, size=TEXT):
    ink_layer.insert(pya.DText(words, pya.DTrans(pya.DVector(x, y)), size, 2))


def bar_length(span):
    return max([length for length in (10.0, 20.0, 50.0, 100.0, 200.0, 500.0, 1000.0) if length <= span / 4] or [10.0])


def scale_bar(x, y, microns, scale):
    length = microns * scale
    ink_layer.insert(pya.DBox(x, y, x + length, y + 8))
    for step in range(0, 6):
        tick = x + length * step / 5
        ink_layer.insert(pya.DBox(tick - 1.5, y, tick + 1.5, y + 20))
    text(f"{microns:g} um", x + length + 20, y)
    return x + length


die_bar = bar_length(die.width())
scale_bar(die.right - die_bar - 200, die.bottom - 2.5 * MARGIN, die_bar, 1.0)
close_bar_end = scale_bar(close_frame.left, close_frame.bottom - 2 * MARGIN, bar_length(window.width()), magnification)
text(f"Die {die.width():.0f} x {die.height():.0f} um", die.left, die.top + MARGIN / 2)
text(f"Close-up {window.width():.0f} x {window.height():.0f} um", close_bar_end + 200, close_frame.bottom - 2 * MARGIN)

# Write the legend beside the close-up
legend_x = close_frame.right + 3 * MARGIN
legend_y = close_frame.top - MARGIN
line = 2.2 * TEXT
total = sum(group_counts.values())
text(f"{total} new cells of the window events ECO", legend_x, legend_y, 1.2 * TEXT)
legend_y -= 1.5 * line
for group, label in groups:
    swatch = pya.DBox(legend_x, legend_y, legend_x + 40, legend_y + 24)
    cell_layers[group].insert(swatch)
    wire_layers[group].insert(pya.DBox(legend_x + 50, legend_y + 10, legend_x + 110, legend_y + 14))
    text(f"{label} ({group_counts[group]})", legend_x + 130, legend_y)
    legend_y -= line
legend_y -= 0.5 * line
for shapes, label in ((macro_layer, "SRAM"), (corridor_layer, "waveform corridor"),
                      (fence_layer, "waveform stage fence")):
    shapes.insert(pya.DBox(legend_x, legend_y, legend_x + 110, legend_y + 24))
    text(label, legend_x + 130, legend_y)
    legend_y -= line
die_layer.insert(pya.DBox(legend_x, legend_y, legend_x + 110, legend_y + 24))
core_layer.insert(pya.DBox(legend_x + 8, legend_y + 6, legend_x + 102, legend_y + 18))
text("die and core outline", legend_x + 130, legend_y)
legend_y -= line
stitch_layer.insert(pya.DPath([pya.DPoint(legend_x, legend_y + 12), pya.DPoint(legend_x + 110, legend_y + 12)], 3))
anchor_layer.insert(pya.DBox(legend_x + 95, legend_y + 4, legend_x + 111, legend_y + 20))
text("scan stitch and its released flops", legend_x + 130, legend_y)
legend_y -= line
text("Counts are new cells. Wires take the light shade of their group.", legend_x, legend_y)
legend_y -= line
text(f"Drawn from {source}", legend_x, legend_y)

# Save the picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.set_config("text-visible", "true")
view.max_hier()
area = top.dbbox().enlarged(MARGIN, MARGIN)
pixels_high = round(PIXELS_WIDE * area.height() / area.width())
view.save_image_with_options(output, PIXELS_WIDE, pixels_high, 0, 2, 0, area, False)
print(f"picture: wrote {output}, {PIXELS_WIDE} x {pixels_high} pixels")
