import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ("L", "R", "SL")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, and a DEF read
# from elsewhere loses its vias with only a warning, so every LEF is given in full.
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    + [os.path.join(platform, "lef", "fakeram_256x128.lef"), os.path.abspath(tile_lef)]
)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    sys.exit(f"no cell {top_cell} in {def_file}")

# cell views from the DEF are cleared and replaced by the platform's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# The tile's GDS carries the same cells as the platform, which it overwrites
# with identical shapes. Its via cells are renamed first where the top has one
# of the same name, since the two DEFs made them apart.
tile = pya.Layout()
tile.read(tile_gds)
renamed = 0
for cell in tile.each_cell():
    if cell.name.startswith("VIA_") and layout.has_cell(cell.name):
        cell.name = f"vcu_tile_{cell.name}"
        renamed += 1
tile_copy = os.path.splitext(gds_file)[0] + "_tile.gds"
tile.write(tile_copy)
tile_options = pya.LoadLayoutOptions()
tile_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(tile_copy, tile_options)
os.remove(tile_copy)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_cell).copy_tree(top)

# the platform's SRAM is an abstract without a layout
faults = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.match(r"VIA_|fakeram_", cell.name):
        print(f"cell {cell.name} has no layout")
        faults += 1
    if cell.name != top_cell and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        faults += 1
if faults:
    sys.exit(f"{faults} faults, no GDS written")

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
print(f"{merged.cells()} cells, {vias} via cells, {renamed} tile via cells renamed")
merged.write(gds_file)
