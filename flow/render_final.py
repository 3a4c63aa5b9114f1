# ============================================================================
# render_final.py : picture of the routed block from its GDS
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# An optional window, x0 y0 x1 y1 in um, draws that part of the block alone
gds, picture = sys.argv[1], sys.argv[2]
window = [float(value) for value in sys.argv[3:7]] if len(sys.argv) >= 7 else None

# Metal layers of the ASAP7 GDS map and their colours; M8 and M9 carry
# only the supply straps and are left out so that the signals show
metals = {
    19: 0x9aa3ad,
    20: 0x4363d8,
    30: 0x3cb44b,
    40: 0xf58231,
    50: 0xe6194b,
    60: 0x911eb4,
    70: 0xffe119,
}
boundary = (235, 5)

view = lay.LayoutView()
view.load_layout(gds, True)
view.clear_layers()

for number, colour in metals.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

node = lay.LayerPropertiesNode()
node.source = f"{boundary[0]}/{boundary[1]}"
node.frame_color = 0xffffff
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#000000")
view.max_hier()
if window:
    x0, y0, x1, y1 = window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(picture, 1000, int(1000 * (y1 - y0) / (x1 - x0)))
else:
    view.zoom_fit()
    view.save_image(picture, 2400, 640)
