# ============================================================================
# render_place.py : layout and density pictures of the placed block
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

folder = sys.argv[1]
scale = 1000

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

shapes = {}
densities = []
with open(f"{folder}/place_shapes.txt") as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        box = db.Box(*(round(float(value) * scale) for value in fields[1:5]))
        if fields[0] == "bin":
            densities.append((box, float(fields[5])))
        else:
            shapes.setdefault(fields[0], []).append(box)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Fill colour, frame colour and stipple of each kind of shape
styles = {
    "core":   (0x000000, 0x808080, 1),
    "logic":  (0x9aa3ad, 0x9aa3ad, 0),
    "buffer": (0x3cb44b, 0x3cb44b, 0),
    "flop":   (0x4363d8, 0x4363d8, 0),
    "gate":   (0xf032e6, 0xf032e6, 0),
    "tap":    (0x505050, 0x505050, 0),
    "macro":  (0x6b6b6b, 0xffffff, 0),
    "hard":   (0xe6194b, 0xe6194b, 5),
    "soft":   (0xf58231, 0xf58231, 9),
    "pin":    (0xffe119, 0xffe119, 0),
    "die":    (0x000000, 0xffffff, 1),
}
ramp = [0x08306b, 0x08519c, 0x2171b5, 0x4292c6, 0x6baed6, 0xfdd0a2, 0xfdae6b,
        0xfd8d3c, 0xe6550d, 0xa63603, 0x7f0000]


def render(path, kinds, with_density):
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("placed")
    view = lay.LayoutView()
    layers = []

    def add_layer(number, fill, frame, stipple):
        index = layout.layer(number, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = stipple
        layers.append(node)
        return index

    if with_density:
        for level, colour in enumerate(ramp):
            index = add_layer(100 + level, colour, colour, 0)
            for box, density in densities:
                if min(int(density * 10), 10) == level:
                    top.shapes(index).insert(box)

    for number, kind in enumerate(kinds, start=1):
        fill, frame, stipple = styles[kind]
        index = add_layer(number, fill, frame, stipple)
        for box in shapes.get(kind, []):
            top.shapes(index).insert(box)

    view.show_layout(layout, False)
    view.clear_layers()
    for node in layers:
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(path, 2400, 640)


render(f"{folder}/layout.png",
       ["die", "core", "soft", "hard", "logic", "buffer", "flop", "gate", "tap", "macro", "pin"],
       False)
render(f"{folder}/density.png", ["die", "soft", "hard", "macro"], True)
