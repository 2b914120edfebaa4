# Streams the final DEF into one GDS with the cells' layouts: klayout -zz -rd design_def=... -r scripts/stream_gds.py
import re
import sys

import pya

# design_def, out_gds, top, tech, layer_map, lefs, cells and empty are given by -rd
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# Absolute LEF and map paths, because the technology's own count from the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
via_cells = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))

# Cell bodies from LEF are emptied and filled again from the GDS
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split(","):
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

faults = []
allowed = re.compile(empty)
for cell in final.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        faults.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is an orphan")
if via_cells == 0:
    faults.append("the DEF gave no vias")

for fault in faults[:20]:
    print(f"stream_gds: {fault}")
if faults:
    sys.exit(f"stream_gds: {len(faults)} faults, no GDS written")
# GDS2 by name, since the file is written under a temporary name first
save = pya.SaveLayoutOptions()
save.format = "GDS2"
final.write(out_gds, save)
print(f"stream_gds: {out_gds} written, {via_cells} via cells")
