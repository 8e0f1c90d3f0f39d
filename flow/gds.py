import os
import re
import sys
import tempfile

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

# STANDARD CELLS
# Cells from LEF hold only abstracts, the partitions' too at the top. They are
# emptied here and filled from the kit's GDS and the partitions' own streams.
# Vias and fill that the DEF itself defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

for stream in gds_files.split():
    layout.read(stream)

# PARTITIONS
# Only the top is given partitions (level=stream). Each partition's stream
# goes into its cleared abstract. Its standard cells are emptied first, since
# the kit's copies are already read, and any other cell whose name the top
# already uses (the router's vias above all) is renamed, because reading a
# cell of a known name adds its shapes to it.
partition_streams = globals().get("partitions", "").split()
kit_cells = set()
if partition_streams:
    for stream in gds_files.split():
        kit = pya.Layout()
        kit.read(stream)
        kit_cells.update(cell.name for cell in kit.each_cell())

for entry in partition_streams:
    level, stream = entry.split("=", 1)
    if layout.cell(level) is None:
        print(f"Error: {def_file} places no {level}")
        sys.exit(1)
    if not os.path.exists(stream):
        print(f"Error: {stream} does not exist, so {level} has no layout")
        sys.exit(1)
    partition = pya.Layout()
    partition.read(stream)
    if partition.cell(level) is None:
        print(f"Error: {stream} has no cell {level}")
        sys.exit(1)
    for cell in partition.each_cell():
        if cell.name == level:
            continue
        if cell.name in kit_cells:
            cell.clear()
        elif layout.cell(cell.name) is not None:
            cell.name = f"{level}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, f"{level}.gds")
        partition.write(copy)
        layout.read(copy)
    print(f"Merged {level} from {stream}")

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
