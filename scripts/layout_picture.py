# Layout picture from instance boxes

import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "macro": 0x808080, "lane0": 0x1f77b4, "lane1": 0x2ca02c, "lane2": 0x17becf, "lane3": 0x9467bd,
    "lane4": 0x8c564b, "recon": 0xd62728, "cost": 0xff7f0e, "intra": 0xbcbd22, "refbuf": 0xe377c2,
    "origbuf": 0xe377c2, "ctrl": 0x7f7f7f, "in": 0xf7b6d2, "out": 0xc49c94, "ring": 0x000000,
    "other": 0xc7c7c7,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mde")
layers = {}

# Draw every box on its unit's layer
with open(sys.argv[1]) as boxes:
    for line in boxes:
        kind, *coordinates = line.split("\t")
        x1, y1, x2, y2 = (float(value) for value in coordinates)
        if kind == "die":
            die = db.DBox(x1, y1, x2, y2)
            continue
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))
outline = layout.layer(100, 0, "outline")
top.shapes(outline).insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.right, die.bottom),
                                     db.DPoint(die.right, die.top), db.DPoint(die.left, die.top),
                                     db.DPoint(die.left, die.bottom)], 0.5))

# Render with one solid colour a unit
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, index in list(layers.items()) + [("outline", outline)]:
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(index).layer}/0"
    color = COLORS.get(kind, 0x000000)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(die.enlarged(2, 2))
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
height = int(width * die.height() / die.width()) + 20
view.save_image(sys.argv[2], width, height)
print(f"picture: {sys.argv[2]} ({width} x {height})")
