#!/usr/bin/env python3
"""Small PNG of where an ECO put its cells: the die, the core, the SRAMs, the spare groups and the
cells of the function patch, each drawn as a marker around its place."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from layout import ReadError, read_def, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True, help="LEF of the SRAMs")
parser.add_argument("--png", required=True)
parser.add_argument("--size", type=int, default=640)
parser.add_argument("--patch", default="eco_", help="name prefix of the patch's cells")
parser.add_argument("--spare", default="spare_", help="name prefix of the spare cells")
parser.add_argument("--gates", help="master of the cells to mark as well, such as the clock gates")
parser.add_argument("--nets", help="nets of a later ECO, one a line; the spare groups whose tie nets it names are marked")
args = parser.parse_args()

try:
    macros, vias = read_lef(args.lef)
    design = read_def(args.def_path)
except (OSError, ReadError) as error:
    print("ERROR " + str(error))
    sys.exit(2)
units = design.units()

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "sram", "spare", "patch", "gate", "used"])}
used_groups = set()
if args.nets:
    import re
    used_groups = {match.group(1) for line in open(args.nets)
                   for match in [re.match(r"%s(\d+_\d+)_" % re.escape(args.spare), line.strip())] if match}
x0, y0, x1, y1 = design.die()
top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))

spares = patch = 0
for name, component in design.components.items():
    if component.location is None:
        continue
    x, y = component.location
    if component.master in macros and macros[component.master].kind == "BLOCK":
        width, height = macros[component.master].size
        if component.orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layers["sram"]).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
    elif name.startswith(args.patch):
        half = 30 * units
        top.shapes(layers["patch"]).insert(db.Box(x - half, y - half, x + half, y + half))
        patch += 1
    elif name.startswith(args.spare):
        group = name[len(args.spare):].split("_")
        used = "_".join(group[:2]) in used_groups
        half = (20 if used else 8) * units
        top.shapes(layers["used" if used else "spare"]).insert(db.Box(x - half, y - half, x + half, y + half))
        spares += 1
    elif args.gates and component.master == args.gates:
        half = 5 * units
        top.shapes(layers["gate"]).insert(db.Box(x - half, y - half, x + half, y + half))
# a layout before any ECO holds spare cells but no patch
if spares == 0:
    print("ERROR no cell named %s* in %s" % (args.spare, args.def_path))
    sys.exit(2)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, color in [("die", 0x9e9e9e), ("sram", 0x424242), ("spare", 0x1e88e5), ("patch", 0xe53935),
                    ("gate", 0x43a047), ("used", 0xfb8c00)]:
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layers[name]
    props.source_cellview = index
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if name in ("die", "sram") else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(args.png, args.size, args.size)
print("eco picture: %d patch cells and %d spare cells marked in %s" % (patch, spares, args.png))
