#!/usr/bin/env python3
"""DC current density of the supply grid against DCCURRENTDENSITY of the technology LEF."""

import argparse
import collections
import csv
import math
import re
import sys

BIN = 20.0
TOLERANCE = 0.006
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def read_tech(path):
    text = open(path).read()
    layers = collections.OrderedDict()
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        body = match.group(2)
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        layers[match.group(1)] = {
            "kind": kind.group(1),
            "limit": float(density.group(1)) if density else None,
            "width": float(width.group(1)) if width else None,
        }
    names = list(layers)
    for index, name in enumerate(names):
        if layers[name]["kind"] == "CUT" and 0 < index < len(names) - 1:
            layers[name]["between"] = (names[index - 1], names[index + 1])
    return layers


def read_macro_pins(paths):
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            shapes = collections.defaultdict(list)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                layer = None
                for line in pin.group(2).split("\n"):
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        shapes[pin.group(1)].append((layer, tuple(float(value) for value in words[1:5])))
            if size:
                pins[macro.group(1)] = ((float(size.group(1)), float(size.group(2))), shapes)
    return pins


def place(rect, size, origin, orient):
    width, height = size
    x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        moved = {
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient]
        corners.append(moved)
    return (origin[0] + min(corners[0][0], corners[1][0]), origin[1] + min(corners[0][1], corners[1][1]),
            origin[0] + max(corners[0][0], corners[1][0]), origin[1] + max(corners[0][1], corners[1][1]))


class Index:
    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, layer, rect, item):
        for bx in range(int(rect[0] // BIN), int(rect[2] // BIN) + 1):
            for by in range(int(rect[1] // BIN), int(rect[3] // BIN) + 1):
                self.bins[(layer, bx, by)].append((rect, item))

    def containing(self, layer, first, second):
        found = []
        for rect, item in self.bins.get((layer, int(first[0] // BIN), int(first[1] // BIN)), ()):
            if all(rect[0] - TOLERANCE <= point[0] <= rect[2] + TOLERANCE
                   and rect[1] - TOLERANCE <= point[1] <= rect[3] + TOLERANCE for point in (first, second)):
                found.append((rect, item))
        return found

    def around(self, layer, point):
        return [(rect, item) for rect, item in self.bins.get((layer, int(point[0] // BIN), int(point[1] // BIN)), ())
                if rect[0] - TOLERANCE <= point[0] <= rect[2] + TOLERANCE
                and rect[1] - TOLERANCE <= point[1] <= rect[3] + TOLERANCE]


def cross_width(rect, horizontal, vertical):
    if horizontal and not vertical:
        return rect[3] - rect[1]
    if vertical and not horizontal:
        return rect[2] - rect[0]
    return min(rect[2] - rect[0], rect[3] - rect[1])


def read_def(path, net_name, macro_pins):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("no UNITS in %s" % path)
    scale = float(units.group(1))

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        fields = " ".join(words)
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", fields)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", fields)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", fields)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", fields)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", fields)
        if not (cut and layers and spacing and enclosure):
            fail("via %s in %s is not a generated array" % (words[1], path))
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        cut_x, cut_y = int(cut.group(1)) / scale, int(cut.group(2)) / scale
        array_x = columns * cut_x + (columns - 1) * int(spacing.group(1)) / scale
        array_y = rows * cut_y + (rows - 1) * int(spacing.group(2)) / scale
        reach_x = max(int(enclosure.group(1)), int(enclosure.group(3))) / scale + array_x / 2
        reach_y = max(int(enclosure.group(2)), int(enclosure.group(4))) / scale + array_y / 2
        vias[words[1]] = {"cut": layers.group(2), "cuts": rows * columns, "cut_area": cut_x * cut_y,
                          "reach": (reach_x, reach_y)}

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        fail("no SPECIALNETS in %s" % path)
    entry = re.search(r"^\s*-\s+%s\s(.*?);\s*$" % re.escape(net_name), section.group(1), re.S | re.M)
    if not entry:
        fail("no special net %s in %s" % (net_name, path))
    body = entry.group(1)

    wires = Index()
    via_index = Index()
    wire_count = 0
    via_list = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer, width = words[0], int(words[1]) / scale
        shape = words[words.index("SHAPE") + 1] if "SHAPE" in words else ""
        points = []
        via_name = None
        position = 2
        while position < len(words):
            if words[position] == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                last = points[-1] if points else (None, None)
                x = last[0] if values[0] == "*" else int(values[0]) / scale
                y = last[1] if values[1] == "*" else int(values[1]) / scale
                points.append((x, y))
                position = close + 1
            elif words[position] == "+":
                position += 3 if words[position + 1] == "SHAPE" else 2
            else:
                via_name = words[position]
                position += 1
        if via_name:
            if via_name not in vias:
                fail("via %s of net %s has no definition in the VIAS section" % (via_name, net_name))
            via = vias[via_name]
            x, y = points[-1]
            rect = (x - via["reach"][0], y - via["reach"][1], x + via["reach"][0], y + via["reach"][1])
            record = {"name": via_name, "at": (x, y), "current": 0.0, "resistors": 0, **via}
            via_list.append(record)
            via_index.add(via["cut"], rect, record)
        elif len(points) >= 2 and shape != "DRCFILL":
            for first, second in zip(points, points[1:]):
                rect = (min(first[0], second[0]) - width / 2, min(first[1], second[1]) - width / 2,
                        max(first[0], second[0]) + width / 2, max(first[1], second[1]) + width / 2)
                wires.add(layer, rect, "wire")
                wire_count += 1

    # supply pins of macros and pads, from their LEF
    pin_names = set(re.findall(r"\(\s*\*\s+(\S+)\s*\)", body))
    named = collections.defaultdict(set)
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
        if instance not in ("*", "PIN"):
            named[instance].add(pin)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail("no COMPONENTS in %s" % path)
    pin_shapes = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             components.group(1), re.M):
        instance, master = match.group(1), match.group(2)
        if master not in macro_pins:
            continue
        size, shapes = macro_pins[master]
        origin = (int(match.group(3)) / scale, int(match.group(4)) / scale)
        for pin, rects in shapes.items():
            if pin in pin_names or pin in named.get(instance.replace("\\", ""), ()):
                for layer, rect in rects:
                    wires.add(layer, place(rect, size, origin, match.group(5)), "pin")
                    pin_shapes += 1
    if wire_count == 0 or not via_list:
        fail("net %s in %s has %d wires and %d vias" % (net_name, path, wire_count, len(via_list)))
    return wires, via_index, via_list, wire_count, pin_shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of the macros and pads, whose supply pins carry current")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--current", action="append", required=True, metavar="NET=FILE",
                        help="per-segment currents of the sign-off IR analysis, in amperes")
    args = parser.parse_args()

    tech = read_tech(args.tech)
    limited = [name for name, layer in tech.items() if layer["limit"] is not None]
    if not limited:
        fail("no DCCURRENTDENSITY AVERAGE in %s" % args.tech)
    print("limits read for %s" % ", ".join(limited))
    macro_pins = read_macro_pins(args.lef)

    misses = 0
    highest = (0.0, "")
    print("%-6s %-10s %10s %12s %12s %8s  %s" % ("net", "layer", "limit", "worst", "current mA", "ratio", "where"))
    for pair in args.current:
        if "=" not in pair:
            fail("--current takes NET=FILE, not %s" % pair)
        net, path = pair.split("=", 1)
        wires, via_index, via_list, wire_count, pin_shapes = read_def(args.def_file, net, macro_pins)

        worst = {}
        guessed = collections.Counter()
        rows = 0
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if [field.strip() for field in header or []] != HEADER:
                fail("%s: header %s" % (path, header))
            for number, row in enumerate(reader, start=2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row
                    first = (float(x0), float(y0))
                    second = (float(x1), float(y1))
                    milliamperes = abs(float(amperes)) * 1000.0
                except ValueError:
                    fail("%s line %d unreadable: %s" % (path, number, ",".join(row)))
                if layer0 not in limited or layer1 not in limited:
                    fail("%s line %d: no limit for the layer: %s" % (path, number, ",".join(row)))
                rows += 1

                if layer0 == layer1:
                    horizontal = abs(first[1] - second[1]) < 1e-6
                    vertical = abs(first[0] - second[0]) < 1e-6
                    widths = [cross_width(rect, horizontal, vertical)
                              for rect, _ in wires.containing(layer0, first, second)]
                    if not widths:
                        # a segment across abutting shapes takes the narrower end
                        ends = [[cross_width(rect, horizontal, vertical) for rect, _ in wires.around(layer0, point)]
                                for point in (first, second)]
                        if all(ends):
                            widths = [min(max(ends[0]), max(ends[1]))]
                    if widths:
                        width = max(widths)
                        where = "wire"
                    else:
                        width = tech[layer0]["width"]
                        where = "no shape found, minimum width"
                        guessed[layer0] += 1
                    density = milliamperes / width
                    ratio = density / tech[layer0]["limit"]
                    if ratio > worst.get(layer0, (0,))[0]:
                        worst[layer0] = (ratio, density, milliamperes,
                                         "%s (%.3f, %.3f) to (%.3f, %.3f), width %.3f um"
                                         % (where, first[0], first[1], second[0], second[1], width))
                    continue

                cut = [name for name, layer in tech.items()
                       if layer.get("between") in ((layer0, layer1), (layer1, layer0))]
                if len(cut) != 1 or cut[0] not in limited:
                    fail("%s line %d: no cut layer between %s and %s" % (path, number, layer0, layer1))
                found = via_index.around(cut[0], first) + via_index.around(cut[0], second)
                if found:
                    middle = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
                    record = min(found, key=lambda item: math.dist(item[1]["at"], middle))[1]
                    record["current"] += milliamperes
                    record["resistors"] += 1
                else:
                    # a via inside a cell, macro or pad: taken as a single cut of the layer's width
                    guessed[cut[0]] += 1
                    side = tech[cut[0]]["width"] or 0.19
                    density = milliamperes / (side * side)
                    ratio = density / tech[cut[0]]["limit"]
                    if ratio > worst.get(cut[0], (0,))[0]:
                        worst[cut[0]] = (ratio, density, milliamperes,
                                         "no via found, one cut at (%.3f, %.3f)" % first)
        if rows == 0:
            fail("%s holds no segment" % path)

        # a via array's current is shared evenly by its cuts
        for record in via_list:
            if not record["resistors"]:
                continue
            per_cut = record["current"] / record["cuts"]
            density = per_cut / record["cut_area"]
            ratio = density / tech[record["cut"]]["limit"]
            if ratio > worst.get(record["cut"], (0,))[0]:
                worst[record["cut"]] = (ratio, density, per_cut,
                                        "%s at (%.3f, %.3f), %d cuts, %.4f mA in all"
                                        % (record["name"], record["at"][0], record["at"][1], record["cuts"],
                                           record["current"]))

        for name, layer in tech.items():
            if name not in worst:
                continue
            ratio, density, milliamperes, where = worst[name]
            unit = "mA/um" if layer["kind"] == "ROUTING" else "mA/um2"
            print("%-6s %-10s %6.3g %-5s %8.4g %-5s %9.4f %8.3f  %s"
                  % (net, name, layer["limit"], unit, density, unit, milliamperes, ratio, where))
            if ratio > 1.0:
                misses += 1
            if ratio > highest[0]:
                highest = (ratio, "%s on %s" % (name, net))
        print("%s: %d segments of %s, %d DEF wires, %d pin shapes, %d vias, width or cut guessed for %s"
              % (net, rows, path, wire_count, pin_shapes, len(via_list),
                 ", ".join("%s %d" % item for item in sorted(guessed.items())) or "none"))

    print("limits: routing layers in mA per um of width, cut layers in mA per um2 of cut area (LEF units)")
    if misses:
        print("FAIL  %d layer and rail pairs above the technology LEF's limit, worst ratio %.3f (%s)"
              % ((misses,) + highest))
        return 1
    print("pass  worst ratio %.3f (%s), every layer of every rail within the technology LEF's limit" % highest)
    return 0


if __name__ == "__main__":
    sys.exit(main())
