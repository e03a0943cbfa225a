# -----------------------------------------------------------------------------
# layout_image.py    small picture of the final layout
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/layout_image.py -rd gds_file=... -rd png_file=...
#   -rd layer_file=... -rd width=...

import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)  # noqa: F821
view.load_layer_props(layer_file)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell internals and the supply mesh above M7 hide the signal wiring at this
# size, so only the routing layers, the macros' outlines and the die stay on.
shown = {19, 20, 30, 40, 50, 60, 70, 100, 235}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
size = int(width)  # noqa: F821
box = view.box()
height = max(1, int(size * box.height() / box.width()))
view.save_image(png_file, size, height)  # noqa: F821
print(f"wrote {png_file} ({size} x {height})")  # noqa: F821
