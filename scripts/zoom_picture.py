# -----------------------------------------------------------------------------
# zoom_picture.py    zoomed layout picture with highlighted shapes
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/zoom_picture.py -rd gds_file=... -rd png_file=...
#   [-rd box=x1,y1,x2,y2 | -rd boxes=FILE] [-rd shapes=FILE] [-rd width=1200]
#   [-rd margin=um] [-rd labels=1]
# A boxes file holds "name x1 y1 x2 y2" lines in um. A shapes file holds
# "layer x1 y1 x2 y2 owner" lines in um, as scripts/eco_shapes.tcl writes them.

import sys

import pya


def option(name, default=None):
    return globals().get(name, default)


def read_rows(path, first_is_name):
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                coordinates = [float(value) for value in fields[1:5]]
            except ValueError:
                coordinates = []
            if len(coordinates) != 4:
                print(f"ERROR: {path}:{number}: expected a name and four numbers")
                sys.exit(1)
            label = fields[0] if first_is_name else " ".join(fields[5:])
            layer = None if first_is_name else fields[0]
            rows.append((layer, pya.DBox(*coordinates), label.replace("\\", "")))
    return rows


# =============================================================================
# Inputs
# =============================================================================
gds_file = option("gds_file")
png_file = option("png_file")
if not gds_file or not png_file:
    print("ERROR: gds_file and png_file must be given")
    sys.exit(1)
size = int(option("width", "1200"))
margin = float(option("margin", "0" if option("box") else "2.0"))
labels = option("labels", "1") != "0"
shapes = read_rows(option("shapes"), False) if option("shapes") else []

window = pya.DBox()
if option("box"):
    values = [float(value) for value in option("box").split(",")]
    if len(values) != 4:
        print("ERROR: box must be x1,y1,x2,y2 in um")
        sys.exit(1)
    window = pya.DBox(*values)
elif option("boxes"):
    for _, box, _ in read_rows(option("boxes"), True):
        window += box
else:
    for layer, box, _ in shapes:
        if layer == "cell":
            window += box
if window.empty():
    print("ERROR: no window: give box, boxes, or a shapes file with cell rows")
    sys.exit(1)
window = window.enlarged(margin, margin)

view = pya.LayoutView()
view.load_layout(gds_file, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# =============================================================================
# Layout layers
# =============================================================================
# The layout is drawn in light hatches, so that the highlighted shapes on
# top stand out. Cell outlines come from the kit's boundary layer.
drawn = [
    ("cells", 100, "#a0a0a0", 1),
    ("M1",     19, "#d0dcf0", 5),
    ("V1",     21, "#a8b8d8", 0),
    ("M2",     20, "#bfe0c2", 9),
    ("V2",     25, "#98c09c", 0),
    ("M3",     30, "#f0d8b8", 5),
    ("V3",     35, "#d0b088", 0),
    ("M4",     40, "#dccbec", 9),
    ("V4",     45, "#b8a0d0", 0),
    ("M5",     50, "#f4c8c8", 5),
    ("V5",     55, "#d8a0a0", 0),
    ("M6",     60, "#c8e8e8", 9),
    ("V6",     65, "#90c0c0", 0),
    ("M7",     70, "#e8e0c0", 5),
]


def add_layer(source, name, colour, pattern, frame=None, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = pattern
    properties.transparent = pattern not in (0, 1)
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
for name, number, colour, pattern in drawn:
    add_layer(f"{number}/0", name, colour, pattern)

# =============================================================================
# Highlighted shapes
# =============================================================================
# Cells of the list are framed and named by their last hierarchy level, and
# their nets' wires and cuts are drawn solid over the layout.
marked_cells = layout.layer(1100, 0, "marked cells")
marked_wires = layout.layer(1101, 0, "marked wires")
marked_cuts = layout.layer(1102, 0, "marked cuts")
for layer, box, label in shapes:
    if layer == "cell":
        top.shapes(marked_cells).insert(box)
        if labels:
            text = pya.DText(label.split(".")[-1], pya.DTrans(box.center()))
            text.halign = pya.HAlign.HAlignCenter
            text.valign = pya.VAlign.VAlignCenter
            top.shapes(marked_cells).insert(text)
    elif layer.startswith("V"):
        top.shapes(marked_cuts).insert(box)
    else:
        top.shapes(marked_wires).insert(box)

add_layer("1101/0", "marked wires", "#e0007a", 0, width=2)
add_layer("1102/0", "marked cuts", "#000000", 0)
add_layer("1100/0", "marked cells", "#ffd400", 12, frame="#c00000", width=3)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "0.15")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
view.set_config("ghost-cells-visible", "false")

# =============================================================================
# Image
# =============================================================================
# An 8-bit palette without dither keeps the file small.
height = max(1, round(size * window.height() / window.width()))
image = view.get_image_with_options(size, height, 0, 2, 0, window, False)
palette = pya.QImage.Format.Format_Indexed8
image = image.convertToFormat(palette, pya.Qt.ImageConversionFlag.ThresholdDither)
if not image.save(png_file, "PNG"):
    print(f"ERROR: could not write {png_file}")
    sys.exit(1)
print(f"wrote {png_file} ({size} x {height}), window {window} um, {len(shapes)} highlighted shapes")
