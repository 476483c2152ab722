#!/usr/bin/env python3
"""Pad list of the routed chip, from its DEF, the flow's pad order and the interface document."""

import argparse
import re
import sys

SIDES = ("north", "east", "south", "west")
SUPPLY = {
    "vdd": ("VDD", "core supply", "power", "VDD, VSS"),
    "vss": ("VSS", "core ground", "ground", "VDD, VSS"),
    "iovdd": ("IOVDD", "I/O supply", "power", "IOVDD, IOVSS"),
    "iovss": ("IOVSS", "I/O ground", "ground", "IOVDD, IOVSS"),
}
HEADER = ["Side", "Order", "Centre from corner (um)", "Bond pad centre (um)", "Cell", "Net", "Function",
          "Direction", "Drive", "Supply domain"]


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


def read_signal_pins(path):
    text = open(path).read() + "\n\nEND"
    table = re.search(r"list-table:: Signal pins(.*?)\n\n(?=\S)", text, re.S)
    if not table:
        fail("no signal pin table in %s" % path)
    pins = {}
    rows = re.split(r"\n\s+\*\s+-\s+", "\n" + table.group(1).split(":header-rows:")[1])[1:]
    for row in rows:
        cells = [re.sub(r"\s+", " ", cell).strip() for cell in re.split(r"\n[ \t]+-(?:[ \t]+|(?=\n)|$)", row)]
        if cells[0] == "Pin":
            continue
        if len(cells) != 4:
            fail("unreadable signal pin row in %s: %s" % (path, " | ".join(cells)))
        names = [name.strip() for name in cells[0].split(",")]
        ways = [way.strip() for way in cells[1].split(",")]
        if len(ways) == 1:
            ways = ways * len(names)
        if len(ways) != len(names) or any(way not in ("in", "out") for way in ways):
            fail("unreadable direction in %s: %s | %s" % (path, cells[0], cells[1]))
        for name, way in zip(names, ways):
            for bit in expand(name):
                pins[bit] = {"direction": way, "function": cells[3]}
    return pins


def read_pad_order(path):
    sides = dict(re.findall(r"set\s+pad_order\((\w+)\)\s*\{([^}]*)\}", open(path).read()))
    if sorted(sides) != sorted(SIDES):
        fail("%s gives the sides %s" % (path, sorted(sides)))
    return {side: names.split() for side, names in sides.items()}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    units = None
    die = None
    components = {}
    pins = []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if placed and (words[2].startswith("sg13g2_IOPad") or words[2].startswith("bondpad")):
                    components[words[1]] = {"cell": words[2], "x": float(placed.group(1)),
                                            "y": float(placed.group(2)), "orient": placed.group(3)}
            elif section == "PINS":
                if words[0] == "-":
                    net = re.search(r"\+\s+NET\s+(\S+)", line)
                    pin = {"name": words[1], "net": net.group(1) if net else words[1], "points": []}
                    pins.append(pin)
                placed = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if placed and pin is not None:
                    pin["points"].append((float(placed.group(1)), float(placed.group(2))))
    if units is None or die is None:
        fail("%s has no UNITS or DIEAREA" % path)
    scale = 1.0 / units
    for component in components.values():
        component["x"] *= scale
        component["y"] *= scale
    for pin in pins:
        pin["points"] = [(x * scale, y * scale) for x, y in pin["points"]]
    return [value * scale for value in die], components, pins


def box_of(component, sizes):
    width, height = sizes[component["cell"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def side_of(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(distances, key=distances.get)


def from_corner(box, side, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return x - die[0] if side in ("north", "south") else die[3] - y


def csv_cell(text):
    return '"%s"' % text.replace('"', '""') if re.search(r'[,"]', text) else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the chip")
    parser.add_argument("--pads", required=True, help="pad order of the flow")
    parser.add_argument("--interface", required=True, help="interface document with the signal pin table")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pad and bond pad cells")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    signals = read_signal_pins(args.interface)
    order = read_pad_order(args.pads)
    sizes = read_sizes(args.lef)
    die, components, pins = read_def(args.def_file)

    pads = {name: component for name, component in components.items() if component["cell"].startswith("sg13g2_IOPad")}
    listed = [name for side in SIDES for name in order[side]]
    if sorted(pads) != sorted(listed):
        fail("pad cells of the DEF and the flow's pad order differ: %s"
             % ", ".join(sorted(set(pads) ^ set(listed))))
    for component in components.values():
        if component["cell"] not in sizes:
            fail("no LEF size for %s" % component["cell"])

    rows = []
    used = set()
    for side in SIDES:
        placed = sorted(order[side], key=lambda name: from_corner(box_of(pads[name], sizes), side, die))
        if placed != order[side]:
            fail("%s side: the DEF places %s, the pad order is %s" % (side, " ".join(placed), " ".join(order[side])))
        for position, name in enumerate(order[side]):
            box = box_of(pads[name], sizes)
            if side_of(box, die) != side:
                fail("%s lies on the %s side, the pad order puts it on the %s side" % (name, side_of(box, die), side))
            bond = components.get("IO_BOND_" + name)
            if bond is None:
                fail("no bond pad IO_BOND_%s" % name)
            bond_box = box_of(bond, sizes)
            centre = ((bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2)
            on_bond = [pin for pin in pins for point in pin["points"]
                       if bond_box[0] <= point[0] <= bond_box[2] and bond_box[1] <= point[1] <= bond_box[3]]
            if len(on_bond) != 1:
                fail("%s: %d pins on its bond pad" % (name, len(on_bond)))
            pin = on_bond[0]
            used.add(pin["name"])
            cell = pads[name]["cell"]
            supply = re.fullmatch(r"pad_(iovdd|iovss|vdd|vss)_\w+", name)
            if supply:
                net, function, direction, domain = SUPPLY[supply.group(1)]
                if name.endswith("_x"):
                    function = "extra I/O ground beside the video outputs"
                drive = "-"
                if pin["net"] != net:
                    fail("%s is on net %s, expected %s" % (name, pin["net"], net))
            else:
                net = pin["net"]
                if net not in signals:
                    fail("%s drives net %s, which the signal pin table lacks" % (name, net))
                if "pad_" + re.sub(r"[\[\]]", "", net) != name:
                    fail("%s is on net %s" % (name, net))
                function = signals[net]["function"]
                direction = signals[net]["direction"]
                current = re.search(r"(\d+)mA", cell)
                if (direction == "out") != bool(current):
                    fail("%s is an %s pin on the pad cell %s" % (net, direction, cell))
                drive = "%s mA" % current.group(1) if current else "-"
                domain = "IOVDD, VDD"
            rows.append([side, str(position + 1), "%.3f" % from_corner(box, side, die),
                         "%.3f, %.3f" % centre, cell, net, function, direction, drive, domain])

    missing = sorted(set(signals) - used)
    if missing:
        fail("signal pins without a pad: %s" % ", ".join(missing))
    if len(rows) != 64:
        fail("%d pads, expected 64" % len(rows))

    lines = [
        ".. generated by scripts/pad_list.py from the routed DEF, flow/pads.tcl and the interface document",
        "",
        ".. csv-table:: Pad list of the routed chip, die %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1]),
        "   :header: %s" % ", ".join(csv_cell(title) for title in HEADER),
        "   :widths: 6, 5, 9, 12, 14, 11, 28, 6, 5, 9",
        "",
    ]
    lines += ["   " + ", ".join(csv_cell(cell) for cell in row) for row in rows]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("pass  %d pads written to %s" % (len(rows), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
