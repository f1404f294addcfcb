# ============================================================================
# layout_png.py    Layout picture of a GDS for the run records
# ============================================================================
# klayout -zz -r scripts/layout_png.py -rd gds=FILE -rd png=FILE [-rd size=PIXELS] [-rd layers=19,20,...]

import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout")
pixels = int(size) if "size" in globals() else 800

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(os.path.join(platform, "asap7.lyp"))
view.max_hier()

# Metal only, one colour a layer, so the floorplan and routing show
colours = {19: 0x9a9a9a, 20: 0x3f7fbf, 30: 0x3fbf5f, 40: 0xd08030, 50: 0xbf3f3f,
           60: 0x8f4fbf, 70: 0x2fafaf, 80: 0x606060, 90: 0xc0a000}
if "layers" in globals():
    shown = {int(number) for number in layers.split(",")}
    colours = {number: colour for number, colour in colours.items() if number in shown}
for layer in view.each_layer():
    colour = colours.get(layer.source_layer)
    layer.visible = colour is not None and layer.source_datatype == 0
    if colour is not None:
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 1

view.zoom_fit()
view.save_image(png, pixels, pixels)
