import os
import sys

import pya

# INPUTS
# Given by klayout -rd: the DEF, the layer map, the LEF files and the GDS
# files of every cell, SRAM and partition, each list separated by spaces.
# The reader takes relative LEF paths from the DEF's folder, so every path
# is made absolute first.
def_file = os.path.abspath(globals()["def"])
output = os.path.abspath(globals()["out"])
layer_map = os.path.abspath(globals()["map"])
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
gds_files = [os.path.abspath(path) for path in globals()["gds"].split()]

# CELL LAYOUTS
macro_layouts = []
for path in gds_files:
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)

# DESIGN
# Cells without a layout of their own would otherwise take their LEF
# geometry, which is an abstract, so they are left empty and listed.
config = pya.LEFDEFReaderConfiguration()
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = lef_files
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 2
options = pya.LoadLayoutOptions()
options.lefdef_config = config

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()

missing = sorted({design.cell(index).name for index in top.each_child_cell()
                  if design.cell(index).bbox().empty()})
design.write(output)
print(f"GDS {output}: top cell {top.name}, {design.cells()} cells")
if missing:
    print("GDS cells without a layout: " + " ".join(missing))
    sys.exit(1)
