import re
import sys

import pya

errors = 0

# DEF
# The names of files and of the design come from klayout's -rd options. The
# technology's own LEF paths count from the DEF's folder, so they are replaced
# by the absolute paths given here.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"stream: {def_file} has no cell {design}")
    sys.exit(1)

# CELLS
# The cells from LEF hold only pins and obstructions. They are emptied and
# filled again from the library's GDS, while the vias of the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# CHECKS
allowed = re.compile(globals().get("allow_empty") or "$^")
for cell in result.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1

result.write(out_file)
cells = sum(1 for _ in result.each_cell())
print(f"stream: wrote {out_file}, {cells} cells, {errors} errors")
sys.exit(1 if errors else 0)
