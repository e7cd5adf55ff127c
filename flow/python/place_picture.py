# ============================================================================
# place_picture.py : layout picture of a placed level, by unit
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1:3]
width_pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 900

colours = {
    "die":                   0x000000,
    "macro":                 0x9a9a9a,
    "pin":                   0x000000,
    "flow":                  0xb0b0b0,
    "u_front_end/u_intake":  0x1f77b4,
    "u_front_end/u_state":   0xff7f0e,
    "u_front_end/u_calib":   0x2ca02c,
    "u_front_end/u_norm":    0xd62728,
    "u_front_end/u_detect":  0x9467bd,
    "u_front_end/u_feature": 0x8c564b,
    "u_queue":               0xe377c2,
    "u_classifier":          0x17becf,
    "u_decision":            0xbcbd22,
    "u_control":             0x7f7f7f,
}

# ----------------------------------------------------------------------------
# Boxes, one layer a unit
# ----------------------------------------------------------------------------

layout = db.Layout()
top = layout.create_cell("picture")
layers = {}
with open(boxes_file) as channel:
    layout.dbu = 1.0 / float(channel.readline().split("\t")[1])
    for line in channel:
        unit, name, x1, y1, x2, y2 = line.rstrip("\n").split("\t")
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        box = db.Box(int(x1), int(y1), int(x2), int(y2))
        if unit == "die":
            top.shapes(layers[unit]).insert(db.Path([db.Point(box.left, box.bottom), db.Point(box.right, box.bottom),
                                                     db.Point(box.right, box.top), db.Point(box.left, box.top),
                                                     db.Point(box.left, box.bottom)], int(2.0 / layout.dbu)))
        elif unit == "pin":
            top.shapes(layers[unit]).insert(box.enlarged(int(1.5 / layout.dbu), int(1.5 / layout.dbu)))
        else:
            top.shapes(layers[unit]).insert(box)

# ----------------------------------------------------------------------------
# View and image
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for unit, layer in layers.items():
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    colour = colours.get(unit, 0x444444)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 1
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
box = top.bbox()
height_pixels = int(width_pixels * box.height() / box.width())
view.save_image(image_file, width_pixels, height_pixels)
print(f"Picture {image_file}: {width_pixels} x {height_pixels}")
