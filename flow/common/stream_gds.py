import os
import sys

import klayout.db as db

VTS = ["L", "R", "SL"]
platform = globals()["platform"]
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# The technology file names its LEF relative to a flow folder, so every LEF
# is given here by its full path, the technology first.
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in VTS]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# standard cells from the kit's layouts, kept as instances
cells = db.Layout()
for vt in VTS:
    cells.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = cells.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

# vias made by the router have no layout in the kit, and stay as read
missing = [name for name in missing if not name.startswith("VIA") and "_via" not in name.lower()]
if missing:
    print("stream: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

layout.write(globals()["gds"])
print("stream: %s with %d cells" % (globals()["gds"], layout.cells()))
