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
layer_map = os.path.abspath(layer_map)

# CELL LAYOUTS
cell_layouts = []
for path in cell_gds_files:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF WITH THE KIT'S CELLS
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
config.produce_cell_outlines = False
options.lefdef_config = config

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()

# EMPTY CELLS
# A placed cell that the kit's GDS lacks would be streamed as an empty shell.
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
