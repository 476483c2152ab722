import argparse
import re
import sys
import time

import klayout.db as db

# layer numbers of the kit, drawing and filler datatypes
ACTIV = 1
GATPOLY = 5
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2
FILLER = 22
NOFILL = 23

# device fill squares as (size, space) in um, and the space between Activ and GatPoly rows
ACTIV_FILL = (4.0, 1.1)
POLY_FILL = (5.0, 0.85)
POLY_GAP_FILL = [(2.0, 0.8), (1.0, 0.8)]
DEVICE_SPACING = 1.15

# metal fill squares as (size, pitch) in um, large ones in open areas and small ones between the
# wires of the core, and their spacing to drawn metal; the kit's rules M1Fil.a1 to M5Fil.a1 want
# fill of 1 um or wider
METAL_FILL = [(4.5, 5.5), (1.0, 1.6)]
TOP_METAL_FILL = [(8.0, 11.0)]
# Metal2, which the core's vertical wires and the SRAMs leave the least room, takes its squares at
# the kit's smallest fill spacing of 0.42 um (M2Fil.b): at the pitches above, the two 800 um
# windows over the SRAMs' middle row held 24.8% and 24.6% of Metal2, under the kit's 25% (M2Fil.h).
METAL2_FILL = [(4.5, 4.92), (1.0, 1.42)]
METAL_SPACING = 0.42
TOP_METAL_SPACING = 3.0

# Releases 1.4 to 1.6 also drew squares of 0.6 um and, on the vertical layers, bars of 0.3 um by
# 2 um where two tracks of the 0.48 um grid were free, all narrower than M1Fil.a1 to M5Fil.a1
# allow. --narrow-fill draws them again, only so that those releases' layouts rebuild as they were
# for the digest checks of the ECOs' bases.
NARROW_FILL = (0.6, 1.1)
BAR_LAYERS = {"Metal2", "Metal4"}
BAR = (0.3, 2.0)
BAR_STEPS = (0.96, 2.5)
BAR_ORIGINS = (0.09, 0.57)

START = time.time()


def note(text):
    print(f"{time.time() - START:7.1f} s  {text}", flush=True)


def die_box(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
    sys.exit(f"no DIEAREA in {def_path}")


def shapes_of(layout, cell, store, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index), store)


def add_fill(layout, top, room, layer, size, steps, origins, tag=""):
    """rectangles on fixed lattices wherever they fit in the room, written flat into the top cell"""
    dbu = layout.dbu
    width, height = size if isinstance(size, tuple) else (size, size)
    index = layout.layer(layer, FILLER)
    pattern = layout.create_cell(f"fill_{layer}{tag}")
    shape = db.Box(0, 0, round(width / dbu), round(height / dbu))
    pattern.shapes(index).insert(shape)
    holder = layout.create_cell(f"fill_holder_{layer}{tag}")
    row = db.Vector(round(steps[0] / dbu), 0)
    column = db.Vector(0, round(steps[1] / dbu))
    for x, y in origins:
        holder.fill_region(room, pattern.cell_index(), shape, row, column,
                           db.Point(round(x / dbu), round(y / dbu)), None, db.Vector(), None, db.Box())
    holder.flatten(True)
    count = holder.shapes(index).size()
    top.shapes(index).insert(holder.shapes(index))
    holder.delete()
    return count


def density(layout, top, store, layer, area):
    shapes = shapes_of(layout, top, store, layer, DRAWING) + shapes_of(layout, top, store, layer, FILLER)
    return shapes.merged().area() / area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--seal", help="GDS of the seal ring, copied flat into the top cell")
    parser.add_argument("--output", required=True)
    parser.add_argument("--layers", nargs="*", help="metal layers to fill, all if not given")
    parser.add_argument("--narrow-fill", action="store_true",
                        help="the narrow squares and bars of releases 1.4 to 1.6, for their rebuilds only")
    parser.add_argument("--keep-fill", help="GDS whose fill stays on every layer that --layers does not name, "
                        "in place of new device fill and of new fill there")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.gds}")
    x0, y0, x1, y1 = die_box(arguments.def_path)
    die = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
    note("read")

    # seal ring as shapes of the top cell, not as an instance
    if arguments.seal:
        seal = db.Layout()
        seal.read(arguments.seal)
        seal_top = seal.top_cell()
        seal_top.flatten(True)
        for index in seal.layer_indexes():
            info = seal.get_info(index)
            top.shapes(layout.layer(info.layer, info.datatype)).insert(seal_top.shapes(index))
        note("seal ring")

    # An ECO that changed only some metal layers keeps the earlier fill on all others. Layers
    # given to --layers that are not fill layers (vias) need nothing.
    if arguments.keep_fill:
        if not arguments.layers:
            sys.exit("--keep-fill needs --layers")
        refill = {METALS[name] for name in arguments.layers if name in METALS}
        earlier = db.Layout()
        earlier.read(arguments.keep_fill)
        earlier_top = earlier.cell(arguments.top)
        if earlier_top is None:
            sys.exit(f"no cell {arguments.top} in {arguments.keep_fill}")
        for index in earlier.layer_indexes():
            info = earlier.get_info(index)
            if info.datatype == FILLER and info.layer not in refill:
                top.shapes(layout.layer(info.layer, FILLER)).insert(earlier_top.shapes(index))
                note(f"kept fill of layer {info.layer}: {earlier_top.shapes(index).size()} shapes")
        note(f"filled again: {' '.join(name for name in METALS if name in arguments.layers)}")

    # fill keeps 5 um from the seal ring and stays inside it
    seal_shapes = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == DRAWING:
            seal_shapes.insert(top.shapes(index))
    seal_shapes &= db.Region(die) - db.Region(die.enlarged(-round(80 / dbu), -round(80 / dbu)))
    room = db.Region(die.enlarged(-round(40 / dbu), -round(40 / dbu))) - seal_shapes.sized(round(5 / dbu))

    # cell outlines keep device fill out, pads and blocks keep all fill out, vias of the grid neither
    outlines = db.Region()
    blocks = db.Region()
    ring_fillers = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA"):
            continue
        outlines.insert(instance.bbox())
        if re.match(r"sg13g2_(Corner|Filler\d)", name):
            ring_fillers.insert(instance.bbox())
        elif not name.startswith("sg13g2_") or name.startswith("sg13g2_IOPad"):
            blocks.insert(instance.bbox())
    outlines.merge()
    blocks.merge()
    ring_fillers.merge()
    note(f"outlines of {top.child_instances()} instances")

    # Activ and GatPoly fill in alternate rows 1.15 um apart, GatPoly squares of 5.0 um (the
    # largest allowed) 0.85 um apart and Activ squares of 4.0 um 1.1 um apart, then smaller GatPoly
    # squares in the gaps. In the denser core of release 1.4 a checkerboard of equal squares left
    # GatPoly at 14.3% of the die against the kit's global minimum of 15% (Activ at 36.9% against
    # 35%), so the rows give GatPoly the larger share.
    if not arguments.keep_fill:
        device_room = room - outlines.sized(round(1.1 / dbu))
        period = POLY_FILL[0] + ACTIV_FILL[0] + 2 * DEVICE_SPACING
        count = add_fill(layout, top, device_room, ACTIV, ACTIV_FILL[0], (sum(ACTIV_FILL), period),
                         [(0, POLY_FILL[0] + DEVICE_SPACING)])
        note(f"Activ fill {count}")
        activ_fill = db.Region(top.shapes(layout.layer(ACTIV, FILLER)))
        poly_room = device_room - activ_fill.sized(round(1.1 / dbu))
        count = add_fill(layout, top, poly_room, GATPOLY, POLY_FILL[0], (sum(POLY_FILL), period), [(0, 0)])
        note(f"GatPoly fill {count}")
        for size, space in POLY_GAP_FILL:
            poly_fill = db.Region(top.shapes(layout.layer(GATPOLY, FILLER)))
            gap_room = poly_room - poly_fill.sized(round(space / dbu))
            count = add_fill(layout, top, gap_room, GATPOLY, size, (size + space, size + space), [(0, 0)],
                             f"_{size:g}")
            note(f"GatPoly fill {count} squares of {size:g} um")

    # metal squares clear of drawn metal, pins and blocks
    store = db.DeepShapeStore()
    store.threads = 4
    for name, layer in METALS.items():
        if arguments.layers and name not in arguments.layers:
            continue
        drawn = (shapes_of(layout, top, store, layer, DRAWING) + shapes_of(layout, top, store, layer, PIN)
                 + shapes_of(layout, top, store, layer, NOFILL))
        top_metal = name.startswith("TopMetal")
        keep = round((TOP_METAL_SPACING if top_metal else METAL_SPACING) / dbu)
        # The pad ring's fillers and corners have no Metal2 and 70% or more of every other metal,
        # so only Metal2 fill goes over them.
        keep_out = blocks if name == "Metal2" else blocks + ring_fillers
        metal_room = room - keep_out.sized(keep) - drawn.sized(keep)
        if top_metal:
            squares = TOP_METAL_FILL
        elif arguments.narrow_fill:
            squares = METAL_FILL + [NARROW_FILL]
        else:
            squares = METAL2_FILL if name == "Metal2" else METAL_FILL
        for size, pitch in squares:
            count = add_fill(layout, top, metal_room, layer, size, (pitch, pitch), [(0, 0)])
            note(f"{name} fill {count} squares of {size} um")
            placed = db.Region(top.shapes(layout.layer(layer, FILLER)))
            metal_room -= placed.sized(round((pitch - size) / dbu))
        if arguments.narrow_fill and name in BAR_LAYERS:
            for origin in BAR_ORIGINS:
                count = add_fill(layout, top, metal_room, layer, BAR, BAR_STEPS, [(origin, 0)])
                note(f"{name} fill {count} bars")
                placed = db.Region(top.shapes(layout.layer(layer, FILLER)))
                metal_room -= placed.sized(round(METAL_SPACING / dbu))

    # global densities over the die, drawn and fill together
    for name, layer in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + list(METALS.items()):
        note(f"density {name} {100 * density(layout, top, store, layer, die.area()):.1f}%")

    # without time stamps, so that the same layout gives the same file and its digest can be checked
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    note(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
