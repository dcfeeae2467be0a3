import os
import re
import sys

import pya

errors = 0

# DEF
# The names of files and of the design come from klayout's -rd options. The
# reader looks for LEF files from the DEF's folder and passes over a missing
# one with only a warning, so the technology's own paths are replaced by the
# ones given here, made absolute, and each must exist.
lef_files = [os.path.abspath(path) for path in lefs.split()]
for path in lef_files:
    if not os.path.isfile(path):
        print(f"stream: no LEF file {path}")
        sys.exit(1)
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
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


# BLOCKS
# A hardened block's GDS holds the kit's cells and its vias again, under the
# names that the top uses. A cell that the top has drawn already is kept, once
# the block is seen to draw it alike. The block's own cell, emptied above, and
# the cells that the top lacks are copied from it.
def region(cell, layer, datatype):
    index = cell.layout().find_layer(pya.LayerInfo(layer, datatype))
    return pya.Region() if index is None else pya.Region(cell.begin_shapes_rec(index))


def drawn_alike(cell, other):
    layers = {(info.layer, info.datatype) for each in (cell, other) for info in each.layout().layer_infos()}
    return all((region(cell, *layer) ^ region(other, *layer)).is_empty() for layer in layers)


def merge_block(path):
    block = pya.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-9:
        print(f"stream: {path} has a unit of {block.dbu} um, the top {layout.dbu} um")
        return 1
    block_top = block.top_cell()
    if not layout.has_cell(block_top.name):
        print(f"stream: the DEF places no {block_top.name}, the top cell of {path}")
        return 1
    layers = pya.LayerMapping()
    layers.create_full(layout, block)
    wanted = set(block_top.called_cells()) | {block_top.cell_index()}
    mapping = {}
    failures = 0
    for index in block.each_cell_bottom_up():
        if index not in wanted:
            continue
        source = block.cell(index)
        target = layout.cell(source.name) or layout.create_cell(source.name)
        mapping[index] = target.cell_index()
        if target.is_empty():
            target.copy_shapes(source, layers)
            for instance in source.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = mapping[array.cell_index]
                target.insert(array)
        elif not drawn_alike(target, source):
            print(f"stream: {path} draws {source.name} otherwise than the top")
            failures += 1
    print(f"stream: merged {block_top.name} from {path}, {len(mapping)} cells")
    return failures


for path in (globals().get("block_gds") or "").split():
    errors += merge_block(path)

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
