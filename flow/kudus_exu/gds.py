import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_path = os.environ["LAYOUT_DEF"]
gds_path = os.environ["LAYOUT_GDS"]
lef_files = os.environ["LAYOUT_LEFS"].split()
cell_gds = os.environ["LAYOUT_CELL_GDS"].split()

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
# Paths in the technology file count from the DEF's folder, so every LEF is given in full.
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
# Cells come from their GDS, so the LEF only names them.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

for path in cell_gds:
    layout.read(path)

empty = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() and cell.name not in empty:
        empty.append(cell.name)
if empty:
    sys.exit("gds: no layout for " + " ".join(sorted(empty)))

# the kits' cells that the design does not use
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    sys.exit("gds: more than one top cell: " + " ".join(tops))

layout.write(gds_path)
print("gds: wrote %s with %d cells under %s" % (gds_path, layout.cells(), top.name))
