# GDS stream from the final DEF

import os
import re
import sys

import pya

# The DEF reader takes relative LEF paths from the DEF's folder, and on a
# missing LEF it draws the macro as a dummy at the wrong place for mirrored
# instances, with a warning only: give it absolute paths and refuse a missing one
lef_files = [os.path.abspath(name) for name in lefs.split()]
gds_files = [os.path.abspath(name) for name in gds.split()]
missing = [name for name in lef_files + gds_files if not os.path.isfile(name)]
if missing:
    print(f"stream: FAILED, missing {' '.join(missing)}")
    sys.exit(1)
allowed = re.compile(allow_empty) if allow_empty else None

# Read the DEF with the platform's layer map and the given LEFs
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(source, options)
top_index = layout.cell(top).cell_index()
print(f"stream: read {source} with {len(lef_files)} LEF files")

# Empty the cells that the LEF abstracts made, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cells' own layouts
for file in gds_files:
    layout.read(file)
    print(f"stream: merged {file}")

# Keep the top and what it instantiates
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Refuse an empty cell, unless it is allowed to stay a black box
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout, allowed")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    print(f"stream: FAILED with {errors} errors")
    sys.exit(1)

result.write(out)
print(f"stream: wrote {out}, {result.cells()} cells")
