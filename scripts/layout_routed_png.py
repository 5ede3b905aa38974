"""Draws M3 and M4 of the routed GDS as a small PNG with the platform's layer colours (klayout -zz -r scripts/layout_routed_png.py -rd gds=... -rd lyp=... -rd png=...)."""
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# M3 and M4 only; the straps of M5 to M9 and the cell outlines would cover the
# whole block.
COLOURS = {30: 0x3060c0, 40: 0xc04030}
for layer in view.each_layer():
    layer.visible = layer.source_layer in COLOURS and layer.source_datatype == 0
    if layer.visible:
        layer.fill_color = COLOURS[layer.source_layer]
        layer.frame_color = COLOURS[layer.source_layer]
        layer.dither_pattern = 0
        layer.transparent = True
view.zoom_fit()
view.save_image(png, 900, 650)
print(f"wrote {png}")
