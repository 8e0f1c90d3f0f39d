import re
import sys

import pya

# TECHNOLOGY
# The platform's .lyt gives the DEF layer map. LEF paths are given absolute,
# because a .lyt counts them from the DEF's folder and a wrong one drops every
# via with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"Error: {def_file} has no cell {design}")
    sys.exit(1)

# Cells from LEF hold only abstracts. They are emptied here and filled from the
# kit's GDS. Vias and fill that the DEF itself defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

for stream in gds_files.split():
    layout.read(stream)

# SINGLE TOP CELL
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# BLACK BOXES
# The fakeram and fakeregfile macros ship no layout and stay empty cells.
errors = 0
black_box = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.is_empty() and cell.name != design:
        if black_box.match(cell.name):
            print(f"Black box: {cell.name}")
        else:
            print(f"Error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"Error: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
result.write(out_file)
print(f"Wrote {out_file}")
