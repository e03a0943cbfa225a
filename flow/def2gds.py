# -----------------------------------------------------------------------------
# def2gds.py    final DEF and kit cells streamed to GDS
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/def2gds.py -rd def_file=... -rd gds_file=...
#   -rd tech_file=... -rd lef_files="..." -rd cell_gds="..." -rd top=...
#   -rd empty_cells=REGEX

import os
import re
import sys

import pya

# The LEF paths are made absolute, because a technology file's relative paths
# count from the DEF's folder and a DEF read from elsewhere loses its vias.
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(top).cell_index()  # noqa: F821

# Cell abstracts from the LEF give way to the kit's drawn cells
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_"):
        continue
    cell.clear()
for path in cell_gds.split():  # noqa: F821
    layout.read(path)

# Only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

allowed = re.compile(empty_cells) if empty_cells else None  # noqa: F821
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"ERROR: cell {cell.name} has no drawn layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"ERROR: cell {cell.name} is placed nowhere")
        errors += 1

result.write(gds_file)  # noqa: F821
print(f"wrote {gds_file} with {result.cells()} cells")  # noqa: F821
sys.exit(1 if errors else 0)
