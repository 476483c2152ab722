#!/usr/bin/env python3
"""Small PNG of a box of a GDS with some of its layers, such as the top metals and their vias
over one pad."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="dragonet_chip")
parser.add_argument("--box", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="um")
parser.add_argument("--layer", action="append", required=True, metavar="LAYER/DATATYPE:COLOR[:solid]",
                    help="a layer to draw, with its colour as six hex digits, hatched or solid, in the order given")
parser.add_argument("--png", required=True)
parser.add_argument("--size", type=int, default=320)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
if layout.cell(args.top) is None:
    print("ERROR no cell %s in %s" % (args.top, args.gds))
    sys.exit(2)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell_name = args.top
view.clear_layers()
for item in args.layer:
    source, color, *style = item.split(":")
    number, datatype = (int(part) for part in source.split("/"))
    if layout.find_layer(number, datatype) is None:
        print("ERROR no layer %s in %s" % (source, args.gds))
        sys.exit(2)
    props = lay.LayerPropertiesNode()
    props.source = "%d/%d@%d" % (number, datatype, index + 1)
    props.fill_color = int(color, 16)
    props.frame_color = int(color, 16)
    props.dither_pattern = 0 if style == ["solid"] else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(*args.box))
view.save_image(args.png, args.size, args.size)
print("gds picture of (%g, %g) to (%g, %g) um of %s in %s" % (*args.box, args.gds, args.png))
