import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, and a DEF read
# from elsewhere loses its vias with only a warning, so every LEF is given in full.
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    sys.exit(f"no cell {top_cell} in {def_file}")

# cell views from the DEF are cleared and replaced by the platform's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_cell).copy_tree(top)

faults = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.match(r"VIA_", cell.name):
        print(f"cell {cell.name} has no layout")
        faults += 1
    if cell.name != top_cell and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        faults += 1
if faults:
    sys.exit(f"{faults} faults, no GDS written")

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
print(f"{merged.cells()} cells, {vias} via cells")
merged.write(gds_file)
