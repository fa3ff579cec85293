# ============================================================================
# gds_picture.py  PNG picture of a routed GDS
# ============================================================================
# usage: klayout -zz -r scripts/gds_picture.py -rd gds=X.gds -rd lyp=X.lyp -rd png=X.png [-rd width=800]

import sys

import klayout.db as db
import klayout.lay as lay

gds = globals().get("gds")
lyp = globals().get("lyp")
png = globals().get("png")
width = int(globals().get("width", "800"))
if not gds or not lyp or not png:
    sys.exit("gds_picture: give gds, lyp and png")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Fill, the lowest layers and the M8/M9 power mesh hide the signal routing
# at this scale, so only M4 to M7 are drawn, solid.
colors = {"M4": 0x3060c0, "M5": 0xc03030, "M6": 0x30a040, "M7": 0xd08000}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    properties.visible = len(words) >= 5 and words[3] in colors and words[4] == "drawing"
    if properties.visible:
        properties.fill_color = colors[words[3]]
        properties.frame_color = colors[words[3]]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

# The die's own box, without the view's margins
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"gds_picture: {png}, {width} x {height} pixels")
