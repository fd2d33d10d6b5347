import os
import sys

import pya

# INPUTS
# Every path is made absolute, because the DEF reader would otherwise look for
# the LEF files from the DEF's own folder and drop the vias with a warning only.
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
lef_files = [os.path.abspath(path) for path in lef_files.split()]
cell_gds_files = [os.path.abspath(path) for path in cell_gds_files.split()]
block_gds_files = [os.path.abspath(path) for path in block_gds_files.split()]
layer_map = os.path.abspath(layer_map)

# CELL LAYOUTS
cell_layouts = []
for path in cell_gds_files:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF WITH THE KIT'S CELLS
# The hardened blocks come in as empty cells here and are filled below.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
options.lefdef_config = config

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
kit_cells = set()
for layout in cell_layouts:
    for index in range(layout.cells()):
        kit_cells.add(layout.cell(index).name)

# HARDENED BLOCKS
# A block's GDS holds its own copies of the kit's standard cells, and these are
# joined to the design's. Its other cells keep their names, so that the kit's
# SRAMs inside it are still known as such, unless the design already has a cell
# of that name, such as a via, which then takes the block's name in front.
def copy_block_cell(block, index, copies, prefix):
    if index in copies:
        return copies[index]
    cell = block.cell(index)
    existing = design.cell(cell.name)
    if existing is not None and cell.name in kit_cells:
        copies[index] = existing.cell_index()
        return copies[index]
    name = cell.name if existing is None else prefix + "_" + cell.name
    copy = design.create_cell(name)
    copies[index] = copy.cell_index()
    fill_cell(copy, block, cell, copies, prefix)
    return copies[index]


def fill_cell(target, block, cell, copies, prefix):
    for layer in block.layer_indexes():
        target.shapes(design.layer(block.get_info(layer))).insert(cell.shapes(layer))
    for instance in cell.each_inst():
        placement = instance.cell_inst.dup()
        placement.cell_index = copy_block_cell(block, instance.cell_index, copies, prefix)
        target.insert(placement)


for path in block_gds_files:
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    target = design.cell(block_top.name)
    if target is None:
        sys.stderr.write("%s: the design has no cell %s\n" % (path, block_top.name))
        sys.exit(1)
    if not target.is_empty():
        sys.stderr.write("%s: cell %s is not empty in the design\n" % (path, block_top.name))
        sys.exit(1)
    fill_cell(target, block, block_top, {}, block_top.name)
    print("gds: %s merged into %s, %d instances" % (path, block_top.name, target.child_instances()))

# EMPTY CELLS
# A placed cell that no GDS holds would be streamed as an empty shell.
empty = []
for index in top.each_child_cell():
    cell = design.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    sys.stderr.write("cells without layout: " + " ".join(sorted(empty)) + "\n")
    sys.exit(1)

# The GDS records' time stamps are written as zero, so that the same DEF always
# streams to the same bytes and a rebuilt layout keeps its checksum.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
design.write(gds_file, save_options)
print("gds: %s, top cell %s, %d cells" % (gds_file, top.name, design.cells()))
