# ------------------------------------------------------------------------------
# image_routed.py: picture of the routed GDS (KLayout batch mode)
# ------------------------------------------------------------------------------
#
#   klayout -zz -r flow/image_routed.py -rd gds=FILE -rd png=FILE
#
# Draws the signal routing of the top cell on M3 to M7 (one colour a layer) and
# the outlines of the macros, without the standard cells' own shapes.

import sys
import pya

gds = globals().get("gds")
png = globals().get("png")
if not gds or not png:
    sys.exit("image_routed.py: give -rd gds=FILE -rd png=FILE")

# Layer numbers of the kit's layer map, and a colour for each
LAYERS = [
    ("M3", 30, 0, 0x20b040),
    ("M4", 40, 0, 0xe08020),
    ("M5", 50, 0, 0xc02090),
    ("M6", 60, 0, 0x20a0c0),
    ("M7", 70, 0, 0x806000),
]

view = pya.LayoutView()
index = view.load_layout(gds, False)
view.clear_layers()
for name, layer, datatype, colour in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@{index + 1}"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)

top = view.cellview(index).layout().top_cell()
view.select_cell(top.cell_index(), index)
# Shapes of the top cell only: the routing, not the cells' own metal
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png, 1000, 680)
print(f"image_routed: wrote {png} from {gds}")
