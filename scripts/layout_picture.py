#!/usr/bin/env python3

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("lef_files", nargs="+")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--mark", help="prefix of instance names drawn enlarged in orange")
args = parser.parse_args()

# LAYOUT
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = args.lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_labels = False
options.lefdef_config.instance_property_name = 1
options.warn_level = 0
source = db.Layout()
source.read(args.def_file, options)
top = source.top_cell()

# SHAPES BY KIND
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("fafe_csp")
kinds = ["notch", "filler", "cells", "macros", "marked", "outline"]
layer_of = {kind: picture.layer(index, 0, kind) for index, kind in enumerate(kinds)}

# Marked cells are drawn 4 um wide, so that single gates show at this scale.
marked = 0
grow = round(2.0 / source.dbu)
for instance in top.each_inst():
    name = instance.cell.name
    if args.mark and str(instance.property(1) or "").startswith(args.mark):
        canvas.shapes(layer_of["marked"]).insert(instance.bbox().enlarged(grow, grow))
        marked += 1
        continue
    if name.startswith("fake"):
        kind = "macros"
    elif name.startswith(("FILLER", "DECAP", "TAPCELL")):
        kind = "filler"
    elif "_ASAP7_75t_" in name:
        kind = "cells"
    else:
        continue
    canvas.shapes(layer_of[kind]).insert(instance.bbox())

outline = db.Region()
for info in source.layer_infos():
    if info.name == "OUTLINE":
        outline.insert(top.shapes(source.layer(info)))
if outline.is_empty():
    raise SystemExit(f"layout_picture: no outline in {args.def_file}")
canvas.shapes(layer_of["outline"]).insert(outline)

# The notch is the part of the bounding box outside the L.
notch = db.Region(outline.bbox()) - outline
canvas.shapes(layer_of["notch"]).insert(notch)

# DRAWING
style = {
    "notch": (0xf3e3e3, 0xc04040, 5),
    "filler": (0xe6e8ee, 0xe6e8ee, 0),
    "cells": (0x4a5f8c, 0x4a5f8c, 0),
    "macros": (0x4fa35f, 0x1f5f2c, 0),
    "marked": (0xff8c00, 0xb35a00, 0),
    "outline": (0xffffff, 0x000000, 1),
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    layer = layers.current()
    layer.fill_color, layer.frame_color, layer.dither_pattern = style[layer.source_name]
    layers.next()
view.max_hier()
view.zoom_fit()
box = outline.bbox()
height = round(args.width * box.height() / box.width())
view.save_image(args.png_file, args.width, height)
if args.mark and not marked:
    raise SystemExit(f"layout_picture: no instance named {args.mark}* in {args.def_file}")
print(f"layout_picture: {args.png_file}, {args.width} x {height}" + (f", {marked} cells marked" if args.mark else ""))
