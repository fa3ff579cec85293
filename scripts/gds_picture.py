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

# Fill and the lowest layers hide the routing at this scale, so only the
# routing layers from M2 up and the macro outlines are drawn.
shown = ("M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    properties.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"gds_picture: {png}, {width} x {height} pixels")
