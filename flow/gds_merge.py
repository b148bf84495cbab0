import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
tech = db.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options
# The reader looks for a relative LEF path from the DEF's folder, and for a block it does not
# find it places an empty stand-in with a warning only, so every path is made absolute here.
lefs = [os.path.abspath(name) for name in os.environ["GDS_LEFS"].split()]
missing = [name for name in lefs if not os.path.isfile(name)]
if missing:
    print(f"no LEF at {' '.join(missing)}")
    sys.exit(1)
options.lefdef_config.lef_files = lefs

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top_index = layout.cell(design).cell_index()

# cells as read from their LEF views are emptied and take their layout from the cell libraries
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in os.environ["GDS_CELLS"].split():
    layout.read(name)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# macros that have no layout stay as empty cells, anything else is an error
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"no layout for cell {cell.name}")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"orphan cell {cell.name}")
        errors += 1

merged.write(os.environ["GDS_OUT"])
print(f"wrote {os.environ['GDS_OUT']} with {merged.cells()} cells")
sys.exit(1 if errors else 0)
