#!/usr/bin/env python3
"""Draws a placed or routed DEF as a PNG for the documents (run in KLayout's Python)."""
import os

import pya

lefs = os.environ["PICTURE_LEFS"].split()
shown = set(os.environ.get("PICTURE_LAYERS", "").split())
width, height = (int(value) for value in os.environ["PICTURE_SIZE"].split("x"))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
options.lefdef_config = config

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell outlines and the chosen metals only
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    visible = name in ("OUTLINE", "PLACEMENT_BLK") or name in shown
    properties.visible = visible
    if name.startswith("OUTLINE"):
        properties.frame_color = 0x3050a0
        properties.fill_color = 0xc8d4f0
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 0, 0, pya.DBox(), False)
