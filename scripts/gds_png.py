# Picture of a finished layout, Metal2 to TopMetal1: scripts/gds_png.py GDS PNG WIDTH
import sys
import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
# GDS layer numbers of Metal2, Metal3, Metal4, Metal5 and TopMetal1
shown = {(10, 0): "#4060ff", (30, 0): "#30b030", (50, 0): "#e0a020", (67, 0): "#d03030", (126, 0): "#606060"}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
view.clear_layers()
for (layer, datatype), color in shown.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
box = layout.top_cell().dbbox()
height = round(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
