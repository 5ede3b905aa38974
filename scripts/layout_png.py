"""Draws the placed block as a small PNG, one colour a unit (klayout -zz -r scripts/layout_png.py -rd boxes=... -rd png=...)."""
import pya

COLOURS = {
    "macro": 0x404040, "u_event": 0x1f77b4, "u_pair": 0xff7f0e, "u_comb": 0x2ca02c,
    "u_lane[0]": 0xd62728, "u_lane[1]": 0x9467bd, "u_sort": 0x8c564b, "u_regs": 0xe377c2,
    "u_seq": 0x17becf, "other": 0xd8d8d8,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kfit")
layers = {}
with open(boxes) as handle:
    for line in handle:
        word = line.split()
        unit = word[0]
        x0, y0, x1, y1 = (float(value) for value in word[1:5])
        if unit == "die":
            die = layout.layer(0, 0)
            top.shapes(die).insert(pya.DBox(x0, y0, x1, y1))
            continue
        unit = unit if unit in COLOURS else "other"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
outline = pya.LayerPropertiesNode()
outline.source = "0/0@1"
outline.frame_color = 0x000000
outline.fill_color = 0xffffff
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
for unit, layer in layers.items():
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/0@1"
    node.fill_color = COLOURS[unit]
    node.frame_color = COLOURS[unit]
    node.dither_pattern = 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 660)
