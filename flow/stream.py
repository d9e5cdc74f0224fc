import os
import re
import sys

import pya

# klayout -zz -rd design=NAME -rd def_file=DEF -rd lef_files="..." -rd gds_files="..."
#   -rd block_gds="..." -rd black_boxes=REGEX -rd tech_file=LYT -rd out_file=GDS -r flow/stream.py
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# LEF paths would count from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells come from the DEF with their LEF views. They are emptied and filled
# again from the kit's GDS, which the reader matches by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)


# A hardened block's cell is filled from its own GDS. The kit's cells inside
# it are the ones already read, and everything else comes in as new cells.
def graft(source, target):
    source_layout = source.layout()
    for index in source_layout.layer_indexes():
        shapes = source.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source_layout.get_info(index))).insert(shapes)
    copies = {}
    for instance in source.each_inst():
        child = source_layout.cell(instance.cell_index)
        if child.cell_index() not in copies:
            if "_ASAP7_75t_" in child.name and layout.has_cell(child.name):
                copies[child.cell_index()] = layout.cell(child.name)
            else:
                copy = layout.create_cell(child.name)
                graft(child, copy)
                copies[child.cell_index()] = copy
        array = instance.cell_inst.dup()
        array.cell_index = copies[child.cell_index()].cell_index()
        target.insert(array)


for path in block_gds.split():
    block = pya.Layout()
    block.read(path)
    for name in [cell.name for cell in block.top_cells()]:
        if layout.has_cell(name):
            graft(block.cell(name), layout.cell(name))

# only the design's own tree goes out
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

errors = 0
allowed = re.compile(black_boxes) if black_boxes else None
for cell in stream.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1

stream.write(out_file)
print(f"stream: {out_file}, {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
