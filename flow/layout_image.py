# -----------------------------------------------------------------------------
# layout_image.py    small picture of the final layout
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/layout_image.py -rd gds_file=... -rd png_file=...
#   -rd layer_file=... -rd width=... [-rd macro_lef=...]

import os
import re
import sys

import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)  # noqa: F821
layout = view.cellview(0).layout()
top = layout.top_cell()
dbu = layout.dbu

# =============================================================================
# Placed cells
# =============================================================================
# Each placed logic cell is drawn as its boundary box. Fillers, decaps and taps
# fill every row, so drawn as well they would turn the core into one flat area.
physical_only = re.compile(r"^(FILLER|DECAP|TAPCELL)")
boundary = layout.find_layer(100, 0)
outlines = {}
cells = pya.Region()
macros = []
for instance in top.each_inst():
    master = instance.cell
    if master.name.startswith("VIA") or physical_only.match(master.name):
        continue
    if master.is_empty():
        macros.append(instance)
        continue
    if master.cell_index() not in outlines:
        box = master.bbox_per_layer(boundary) if boundary is not None else master.bbox()
        outlines[master.cell_index()] = box if not box.empty() else master.bbox()
    cells.insert(outlines[master.cell_index()].transformed(instance.cplx_trans))
cells.merge()

# =============================================================================
# Macros
# =============================================================================
# The SRAMs stream out empty, so their outlines come from the macro LEF. Unless
# given, it is the file named after the macro in the layer file's platform.
platform = os.path.dirname(os.path.dirname(os.path.abspath(layer_file)))  # noqa: F821
sizes = {}
for name in sorted({instance.cell.name for instance in macros}):
    path = globals().get("macro_lef", os.path.join(platform, "lef", name + ".lef"))
    pattern = r"^\s*MACRO\s+" + re.escape(name) + r"\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)"
    size = None
    if os.path.isfile(path):
        with open(path) as lef:
            size = re.search(pattern, lef.read(), re.S | re.M)
    if size is None:
        print(f"ERROR: no LEF size for the empty cell {name} in {path}")
        sys.exit(1)
    sizes[name] = (float(size.group(1)), float(size.group(2)))

blocks = pya.Region()
for instance in macros:
    name = instance.cell.name
    width_um, height_um = sizes[name]
    box = pya.Box(0, 0, round(width_um / dbu), round(height_um / dbu))
    blocks.insert(box.transformed(instance.cplx_trans))

# =============================================================================
# Signal routing
# =============================================================================
# Supply straps (M5 and up, 0.12 um and wider) are filtered out by width,
# because at this scale their regular grid covers the wiring. M2 and M3 are
# left out too, since their short hops paint over every placed cell.
routing = [("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)]
strap_width = round(0.1 / dbu)
wires = {}
for name, number in routing:
    source = layout.find_layer(number, 0)
    region = pya.Region()
    if source is not None:
        region = pya.Region(top.shapes(source))
        region.merged_semantics = False
        region = region.with_bbox_min(0, strap_width, False)
    wires[name] = region

# =============================================================================
# Display layers
# =============================================================================
# The kit's layer file gives pale tints with hollow fill, which fade into one
# flat hatch at this size, so every layer gets a strong colour here. M4 and M6
# are dotted and transparent to let the cells show. Later entries are drawn
# over earlier ones.
styles = [
    ("cells", cells,         "#a8b4c2", 0),
    ("M4",    wires["M4"],   "#3a9a4a", 2),
    ("M5",    wires["M5"],   "#d62728", 0),
    ("M6",    wires["M6"],   "#2060d0", 2),
    ("M7",    wires["M7"],   "#ff9900", 0),
    ("SRAM",  blocks,        "#5a2d82", 0),
]
view.clear_layers()
for number, (label, region, colour, pattern) in enumerate(styles):
    target = layout.layer(1000 + number, 0, label)
    top.shapes(target).insert(region)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{1000 + number}/0"
    properties.name = label
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.transparent = pattern != 0
    properties.width = 0 if pattern != 0 else 1
    view.insert_layer(view.end_layers(), properties)

die = pya.LayerPropertiesNode()
die.source = "235/0"
die.name = "die"
die.frame_color = 0x000000
die.dither_pattern = 1
view.insert_layer(view.end_layers(), die)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-box-visible", "false")

# =============================================================================
# Image
# =============================================================================
# The picture takes the die's aspect ratio, and oversampling blends the
# sub-pixel wires into a density shade instead of dropping them. The blend
# is then cut to an 8-bit palette without dither, which keeps the file small.
area = top.dbbox()
size = int(width)  # noqa: F821
height = max(1, round(size * area.height() / area.width()))
image = view.get_image_with_options(size, height, 0, 3, 0, area, False)
palette = pya.QImage.Format.Format_Indexed8
image = image.convertToFormat(palette, pya.Qt.ImageConversionFlag.ThresholdDither)
if not image.save(png_file, "PNG"):  # noqa: F821
    print(f"ERROR: could not write {png_file}")  # noqa: F821
    sys.exit(1)
print(f"wrote {png_file} ({size} x {height})")  # noqa: F821
