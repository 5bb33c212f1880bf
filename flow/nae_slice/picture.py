# klayout -zz -rd source=DEF -rd target=PNG -r flow/nae_slice/picture.py
import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef"]
lefs += [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
lefs += ["fakeram_256x128.lef", "fakeram_256x64.lef"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
layout = pya.Layout()
layout.read(source, options)
design = layout.top_cell()

# the abstracts come in without shapes, so every box is taken from its LEF size
sizes = {}
for name in lefs[1:]:
    with open(os.path.join(platform, name)) as lef:
        for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M | re.S):
            sizes[macro] = pya.DBox(0, 0, float(width), float(height)).to_itype(layout.dbu)

# a flat copy with one box per instance, so that no cell content or label is drawn
picture = pya.Layout()
picture.dbu = layout.dbu
top = picture.create_cell(design.name)
layers = {name: picture.layer(number, 0) for number, name in enumerate(("cells", "macros", "channels", "straps", "pins"))}
for instance in design.each_inst():
    name = instance.cell.name
    if name in sizes:
        group = "macros" if name.startswith("fakeram") else "cells"
        top.shapes(layers[group]).insert(sizes[name].transformed(instance.trans))
for source_name, group in (("PLACEMENT_BLK", "channels"), ("M6", "straps"), ("M5.PIN", "pins")):
    index = layout.find_layer(pya.LayerInfo(source_name))
    if index is not None:
        top.shapes(layers[group]).insert(design.shapes(index))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = {
    "cells": (0x6f9bd1, 0x6f9bd1, 0),
    "channels": (0xe0b000, 0xc09000, 5),
    "macros": (0xa0a0a0, 0x404040, 0),
    "straps": (0xe8a0a0, 0xe8a0a0, 1),
    "pins": (0x000000, 0x000000, 0),
}
for name, (fill, frame, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name)}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(target, 620, 680)
