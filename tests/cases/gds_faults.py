#!/usr/bin/env python3
"""Copy a GDS with boxes added to its top cell, on layers that a metal-only ECO must not change."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="dragonet_chip")
parser.add_argument("--box", nargs=5, action="append", required=True, metavar=("LAYER/DATATYPE", "X0", "Y0", "X1", "Y1"),
                    help="corners in um")
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit("no cell %s in %s" % (args.top, args.gds))
for layer, *corners in args.box:
    number, datatype = (int(item) for item in layer.split("/"))
    x0, y0, x1, y1 = (int(round(float(value) / layout.dbu)) for value in corners)
    top.shapes(layout.layer(number, datatype)).insert(db.Box(x0, y0, x1, y1))
    print("box on %s from (%s, %s) to (%s, %s) um" % (layer, *corners))
layout.write(args.output)
