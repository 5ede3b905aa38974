"""Draws the routed GDS as a small PNG with the platform's layer colours (klayout -zz -r scripts/layout_routed_png.py -rd gds=... -rd lyp=... -rd png=...)."""
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Signal metal and the outlines only; the M8 and M9 straps would cover the
# whole block.
for layer in view.each_layer():
    layer.visible = layer.source_layer in (20, 30, 40, 50, 60, 70, 100) and layer.source_datatype == 0
view.zoom_fit()
view.save_image(png, 900, 650)
print(f"wrote {png}")
