#!/usr/bin/env python3
"""The pad list of the interface document against the pad ring in the GDS."""

import argparse
import csv
import re
import sys

import klayout.db as db

# IHP SG13G2 GDS layers: TopMetal2 drawing and its text
TOP_METAL = (134, 0)
TOP_TEXT = (134, 25)
BOND_PAD = "bondpad_70x70"
SUPPLY_CELLS = {"vdd": "sg13g2_IOPadVdd", "vss": "sg13g2_IOPadVss",
                "iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}
SIDES = ("north", "east", "south", "west")


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def expand(pin):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pin)
    if not bus:
        return [pin]
    high, low = int(bus.group(2)), int(bus.group(3))
    step = -1 if high >= low else 1
    return ["%s[%d]" % (bus.group(1), bit) for bit in range(high, low + step, step)]


def read_interface(path):
    text = open(path).read() + "\n\nEND"
    cells = re.search(r"Inputs\s+use\s+(\S+)\s+and\s+outputs\s+(\S+?)\.", text)
    if not cells:
        fail("%s does not name the input and output pad cells" % path)
    kind = {"in": cells.group(1), "out": cells.group(2)}

    table = re.search(r"list-table:: Pad list(.*?)\n\n(?=\S)", text, re.S)
    if not table:
        fail("no pad list table in %s" % path)
    sides = {}
    for match in re.finditer(r"\*\s+-\s+(north|east|south|west)\s*\n\s+-\s+(.*?)(?=\n\s+\*\s+-|\Z)",
                             table.group(1), re.S):
        sides[match.group(1)] = [name.strip() for name in match.group(2).replace("\n", " ").split(",")
                                 if name.strip()]
    if sorted(sides) != sorted(SIDES):
        fail("the pad list of %s gives the sides %s" % (path, sorted(sides)))

    table = re.search(r"list-table:: Signal pins(.*?)\n\n(?=\S)", text, re.S)
    if not table:
        fail("no signal pin table in %s" % path)
    direction = {}
    for row in re.finditer(r"\*\s+-\s+(.*?)\n\s+-\s+(.*?)\n", table.group(1)):
        pins = [pin.strip() for pin in row.group(1).split(",")]
        ways = [way.strip() for way in row.group(2).split(",")]
        if pins == ["Pin"]:
            continue
        if len(ways) == 1:
            ways = ways * len(pins)
        if len(ways) != len(pins) or any(way not in kind for way in ways):
            fail("unreadable signal pin row in %s: %s | %s" % (path, row.group(1), row.group(2)))
        for pin, way in zip(pins, ways):
            for bit in expand(pin):
                direction[bit] = way

    expected = {}
    for side, names in sides.items():
        for position, name in enumerate(names):
            prefix = re.match(r"(iovdd|iovss|vdd|vss)_\w+$", name)
            if prefix:
                cell, label = SUPPLY_CELLS[prefix.group(1)], prefix.group(1).upper()
            elif name in direction:
                cell, label = kind[direction[name]], name
            else:
                fail("%s is in the pad list but not in the signal pin table" % name)
            expected[name] = {"side": side, "position": position, "cell": cell, "label": label}
    missing = sorted(set(direction) - set(expected))
    if missing:
        fail("signal pins without a pad in the pad list: %s" % ", ".join(missing))
    return sides, expected


def read_pad_order(path):
    sides = dict(re.findall(r"set\s+pad_order\((\w+)\)\s*\{([^}]*)\}", open(path).read()))
    if sorted(sides) != sorted(SIDES):
        fail("%s gives the sides %s" % (path, sorted(sides)))
    return {side: names.split() for side, names in sides.items()}


def read_pad_list(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("no pad list to check: %s" % error)
    table = re.search(r"csv-table::.*?\n   :header: (.*?)\n(?:   :.*?\n)*\n((?:   .*\n?)+)", text)
    if not table:
        fail("no csv table in %s" % path)
    header = next(csv.reader([table.group(1)], skipinitialspace=True))
    rows = []
    for line in table.group(2).splitlines():
        cells = next(csv.reader([line.strip()], skipinitialspace=True))
        if len(cells) != len(header):
            fail("unreadable pad list row in %s: %s" % (path, line.strip()))
        rows.append(dict(zip(header, cells)))
    return rows


def side_of(box, die):
    centre = box.center()
    distances = {"south": centre.y - die.bottom, "north": die.top - centre.y,
                 "west": centre.x - die.left, "east": die.right - centre.x}
    return min(distances, key=distances.get)


def along(box, side):
    centre = box.center()
    return centre.x if side in ("north", "south") else -centre.y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--interface", required=True, help="interface document with the pad list")
    parser.add_argument("--pads", required=True, help="pad order of the flow")
    parser.add_argument("--pad-list", help="generated pad list to hold to the GDS as well")
    parser.add_argument("--top", default="dragonet_chip")
    args = parser.parse_args()

    sides, expected = read_interface(args.interface)
    misses = []

    order = read_pad_order(args.pads)
    for side in SIDES:
        listed = ["pad_" + re.sub(r"[\[\]]", "", name) for name in sides[side]]
        if order[side] != listed:
            misses.append("%s side: the flow's pad order differs from the interface document" % side)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail("no cell %s in %s" % (args.top, args.gds))
    die = top.bbox()
    unit = layout.dbu
    metal = layout.find_layer(*TOP_METAL)
    text_layer = layout.find_layer(*TOP_TEXT)
    if metal is None or text_layer is None:
        fail("%s has no layer %d/%d or %d/%d" % ((args.gds,) + TOP_METAL + TOP_TEXT))

    pads = []
    bond_pads = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_IOPad"):
            pads.append({"cell": name, "box": instance.bbox()})
        elif name == BOND_PAD:
            bond_pads.append(instance.bbox())
    labels = [(shape.text.string, shape.text.trans.disp) for shape in top.shapes(text_layer).each(db.Shapes.STexts)]
    print("%s: %d pad cells, %d bond pads, %d labels on TopMetal2, die %.1f x %.1f um"
          % (args.gds, len(pads), len(bond_pads), len(labels), die.width() * unit, die.height() * unit))
    if len(pads) != len(expected):
        misses.append("%d pad cells in the GDS, %d in the pad list" % (len(pads), len(expected)))

    # each pad with its bond pad and the label on that bond pad's top metal
    for pad in pads:
        pad["side"] = side_of(pad["box"], die)
        pad["along"] = along(pad["box"], pad["side"])
        span = pad["box"].width() if pad["side"] in ("north", "south") else pad["box"].height()
        partners = [bond for bond in bond_pads if side_of(bond, die) == pad["side"]
                    and abs(along(bond, pad["side"]) - pad["along"]) < span / 2]
        pad["bond"] = partners[0] if len(partners) == 1 else None
        pad["labels"] = []
        if pad["bond"] is not None:
            for string, point in labels:
                if pad["bond"].contains(point):
                    under = db.RecursiveShapeIterator(layout, top, metal, db.Box(point, point))
                    pad["labels"].append((string, not under.at_end()))

    placed = {side: sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["along"])
              for side in SIDES}
    for side in SIDES:
        names = sides[side]
        if len(placed[side]) != len(names):
            misses.append("%s side: %d pad cells in the GDS, %d in the pad list"
                          % (side, len(placed[side]), len(names)))
        for position, (name, pad) in enumerate(zip(names, placed[side])):
            want = expected[name]
            where = "%s %d (%s)" % (side, position, name)
            if pad["cell"] != want["cell"]:
                misses.append("%s: cell %s, pad list %s" % (where, pad["cell"], want["cell"]))
            if pad["bond"] is None:
                misses.append("%s: no single bond pad outside the pad cell" % where)
                continue
            strings = [string for string, on_metal in pad["labels"]]
            if strings != [want["label"]]:
                misses.append("%s: labels %s on its bond pad, expected '%s'" % (where, strings or "none",
                                                                              want["label"]))
            elif not pad["labels"][0][1]:
                misses.append("%s: label '%s' not on TopMetal2" % (where, want["label"]))
        stray = len(placed[side]) - len(names)
        if stray > 0:
            misses.append("%s side: %d pad cells beyond the pad list" % (side, stray))
    # the generated pad list, row by row, against the same pads
    if args.pad_list:
        rows = read_pad_list(args.pad_list)
        if len(rows) != len(pads):
            misses.append("%d rows in the pad list %s, %d pad cells in the GDS" % (len(rows), args.pad_list, len(pads)))
        for row in rows:
            side, order = row["Side"], int(row["Order"])
            where = "pad list row %s %d (%s)" % (side, order, row["Net"])
            if side not in placed or not 0 < order <= len(placed[side]):
                misses.append("%s: no such pad in the GDS" % where)
                continue
            pad = placed[side][order - 1]
            centre = pad["box"].center()
            corner = (centre.x - die.left) if side in ("north", "south") else (die.top - centre.y)
            if abs(corner * unit - float(row["Centre from corner (um)"])) > unit:
                misses.append("%s: centre %.3f um from the corner in the GDS, %s in the list"
                              % (where, corner * unit, row["Centre from corner (um)"]))
            if pad["cell"] != row["Cell"]:
                misses.append("%s: cell %s in the GDS, %s in the list" % (where, pad["cell"], row["Cell"]))
            if pad["bond"] is None:
                continue
            bond_x, bond_y = (float(value) for value in row["Bond pad centre (um)"].split(","))
            bond = pad["bond"].center()
            if abs(bond.x * unit - bond_x) > unit or abs(bond.y * unit - bond_y) > unit:
                misses.append("%s: bond pad centre %.3f, %.3f um in the GDS, %s in the list"
                              % (where, bond.x * unit, bond.y * unit, row["Bond pad centre (um)"]))
            strings = [string for string, on_metal in pad["labels"]]
            if strings != [row["Net"]]:
                misses.append("%s: labels %s on its bond pad, net %s in the list" % (where, strings or "none", row["Net"]))
        print("pad list %s: %d rows checked for side, order, centre, bond pad centre, cell and net"
              % (args.pad_list, len(rows)))

    used = sum(1 for pad in pads if pad["bond"] is not None)
    if len(bond_pads) != len(pads) or used != len(pads):
        misses.append("%d bond pads for %d pad cells, %d paired" % (len(bond_pads), len(pads), used))

    print("checked per pad: cell, side, order along the side, one bond pad, and one label on its TopMetal2")
    print("labels expected: the port name on signal pads, the net (VDD, VSS, IOVDD, IOVSS) on supply pads")
    for miss in misses:
        print("FAIL  " + miss)
    if misses:
        print("FAIL  %d mismatches between the pad list and the GDS" % len(misses))
        return 1
    print("pass  %d pads match the pad list in cell, side, order and label%s"
          % (len(pads), ", and the generated pad list in position too" if args.pad_list else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
