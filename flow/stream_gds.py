"""Stream a routed level's DEF to GDS with the platform's layer map and the cells' own layouts."""
import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]

# The technology's LEF paths are relative, so every LEF is given whole
tech = db.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in
                                   [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
                                   + os.environ["MACRO_LEFS"].split()]

layout = db.Layout()
layout.read(os.environ["INPUT_DEF"], options)
top_index = layout.cell(design).cell_index()

# Cells read from the LEFs are emptied and filled from the GDS files; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["GDS_FILES"].split():
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(layout.cell(design))

errors = 0
allowed = re.compile(os.environ["GDS_ALLOW_EMPTY"])
for cell in streamed.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"empty cell {cell.name}, allowed")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

streamed.write(os.environ["OUTPUT_GDS"])
print(f"wrote {os.environ['OUTPUT_GDS']}: {streamed.cells()} cells")
sys.exit(1 if errors else 0)
