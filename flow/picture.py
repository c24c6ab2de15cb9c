# -----------------------------------------------------------------------------
# picture.py : render the listed layout boxes as a small PNG
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# colours by kind, first on top: frame, fill, dither (0 solid, 1 hollow)
style = {
    "eco":       (0xd00000, 0xd00000, 0),
    "spare":     (0x008000, 0x00c000, 0),
    "macro":     (0x802020, 0xe08080, 0),
    "pad":       (0x606000, 0xd0d060, 0),
    "cell":      (0x4070c0, 0x4070c0, 0),
    "TopMetal2": (0xe0c090, 0xe0c090, 1),
    "TopMetal1": (0xa0c8a0, 0xa0c8a0, 1),
    "dim":       (0xc8d4e8, 0xc8d4e8, 0),
    "core":      (0x808080, 0xffffff, 1),
    "die":       (0x000000, 0xffffff, 1),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tohp")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(style, 1)}

with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
scratch = picture + ".oas"
layout.write(scratch)
view.load_layout(scratch, True)
view.add_missing_layers()
kinds = list(style)
for node in view.each_layer():
    kind = kinds[node.source_layer - 1]
    frame, fill, dither = style[kind]
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither

view.max_hier()
view.zoom_fit()
view.save_image(picture, 640, 640)
os.remove(scratch)
