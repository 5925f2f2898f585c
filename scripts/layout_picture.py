"""Renders a small picture of a level's GDS for the README: python3 layout_picture.py GDS PNG WIDTH HEIGHT [LAYERS]."""
import os
import sys

import klayout.lay as lay

gds, png, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
layer_properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
if os.path.exists(layer_properties):
    view.load_layer_props(layer_properties)
# upper metals only, so the straps, the pins and the long routes show at this size; the top's M8 and M9 straps
# would cover everything, so a list of GDS layers may be given
shown = {30, 40, 50, 60, 70, 80, 90}
if len(sys.argv) > 5:
    shown = {int(layer) for layer in sys.argv[5].split(",")}
for properties in view.each_layer():
    properties.visible = properties.source_layer in shown
    properties.dither_pattern = 0
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
