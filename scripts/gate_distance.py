#!/usr/bin/env python3
"""Distance of every clock gate of a routed DEF from the centroid of the registers that its gated clock
reaches through the clock tree below it."""

import argparse
import collections
import fnmatch
import math
import os
import statistics
import sys

from layout import ReadError, read_def, read_lef
from netlist import unit_of
from paths import project_path

GATE_MASTER = "sg13g2_slgcp_1"
GATE_OUTPUT = "GCLK"
# register masters and their clock pins
REGISTERS = [
    ("sg13g2_dfrbp*", {"CLK"}),
    ("sg13g2_sdfrbp*", {"CLK"}),
    ("sg13g2_dllrq*", {"GATE_N"}),
    ("RM_IHPSG13_1P_*", {"A_CLK", "A_BIST_CLK"}),
]
# cells of the clock tree, followed from input to output
TREE_CELLS = ["sg13g2_buf_*", "sg13g2_inv_*"]


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def literal(text):
    return "``%s``" % text.replace("`", "'")


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += ["   * - %s" % row[0]] + ["     - %s" % cell for cell in row[1:]]
    return lines + [""]


def register_pins(master):
    for pattern, pins in REGISTERS:
        if fnmatch.fnmatchcase(master, pattern):
            return pins
    return None


def place_of(component, macros, units, origin):
    if origin:
        return (component.location[0] / units, component.location[1] / units)
    width, height = macros[component.master].size
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.location[0] / units + width / 2, component.location[1] / units + height / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--run", default="unnamed", help="name of the run that made the DEF")
    parser.add_argument("--origins", action="store_true", help="take the cell origins in place of the centres")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        macros, vias = read_lef(args.lef)
        design = read_def(args.def_path, vias)
    except ReadError as error:
        fail(str(error))
    units = design.units()
    components = design.components

    net_of = {}
    for name, net in design.nets.items():
        for pin in net.pins:
            net_of[pin] = name

    def direction(instance, pin):
        component = components.get(instance)
        if component is None:
            fail("net pin %s %s: no such component" % (instance, pin))
        macro = macros.get(component.master)
        if macro is None:
            fail("%s: master %s has no LEF" % (instance, component.master))
        if pin not in macro.directions:
            fail("%s: pin %s is not a pin of %s" % (instance, pin, component.master))
        return macro.directions[pin]

    gates = sorted(name for name, component in components.items() if component.master == GATE_MASTER)
    if not gates:
        fail("no %s in %s" % (GATE_MASTER, args.def_path))

    results = []
    problems = []
    for gate in gates:
        start = net_of.get((gate, GATE_OUTPUT))
        if start is None:
            problems.append("gate %s: %s is on no net" % (gate, GATE_OUTPUT))
            continue
        registers = []
        tree = 0
        pending = [start]
        seen = set()
        while pending:
            net_name = pending.pop()
            if net_name in seen:
                problems.append("gate %s: net %s is reached twice" % (gate, net_name))
                continue
            seen.add(net_name)
            drivers = 0
            for instance, pin in sorted(design.nets[net_name].pins):
                if instance == "PIN":
                    problems.append("gate %s: net %s reaches the chip pin %s" % (gate, net_name, pin))
                    continue
                way = direction(instance, pin)
                master = components[instance].master
                if way == "OUTPUT":
                    drivers += 1
                    if drivers > 1:
                        problems.append("gate %s: net %s has a second driver %s %s" % (gate, net_name, instance, pin))
                    continue
                clock_pins = register_pins(master)
                if clock_pins is not None:
                    if pin not in clock_pins:
                        problems.append("gate %s: net %s reaches pin %s of register %s (%s)"
                                        % (gate, net_name, pin, instance, master))
                    else:
                        registers.append(instance)
                elif any(fnmatch.fnmatchcase(master, pattern) for pattern in TREE_CELLS):
                    outputs = [name for name, way in macros[master].directions.items() if way == "OUTPUT"]
                    following = net_of.get((instance, outputs[0])) if len(outputs) == 1 else None
                    if following is None:
                        problems.append("gate %s: tree cell %s (%s) drives no net" % (gate, instance, master))
                    else:
                        tree += 1
                        pending.append(following)
                else:
                    problems.append("gate %s: net %s reaches %s %s of master %s, which is neither a register "
                                    "nor a clock tree cell" % (gate, net_name, instance, pin, master))
        if not registers:
            problems.append("gate %s: its gated clock reaches no register" % gate)
            continue
        unplaced = [name for name in registers + [gate] if components[name].location is None]
        if unplaced:
            problems.append("gate %s: %s not placed" % (gate, ", ".join(unplaced)))
            continue
        points = [place_of(components[name], macros, units, args.origins) for name in registers]
        centroid = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        place = place_of(components[gate], macros, units, args.origins)
        manhattan = abs(place[0] - centroid[0]) + abs(place[1] - centroid[1])
        euclidean = math.hypot(place[0] - centroid[0], place[1] - centroid[1])
        spread = max(math.hypot(x - centroid[0], y - centroid[1]) for x, y in points)
        register_unit = collections.Counter(unit_of(name) or "-" for name in registers).most_common(1)[0][0]
        results.append((gate, unit_of(gate) or "-", register_unit, len(registers), tree, place, centroid, manhattan,
                        euclidean, spread))

    if problems:
        for problem in problems:
            print("FAIL  " + problem)
        print("FAIL  %d %s on the gated clocks of %d gates"
              % (len(problems), "problem" if len(problems) == 1 else "problems", len(gates)))
        sys.exit(1)

    results.sort(key=lambda row: (-row[8], row[0]))
    euclidean = [row[8] for row in results]
    manhattan = [row[7] for row in results]
    spreads = [row[9] for row in results]
    places = ("cell origins, as placed in the DEF" if args.origins
              else "cell centres, the origin in the DEF plus half the cell from the LEF")
    title = "Clock gates against their registers, %s" % args.run
    tree_text = ", ".join(literal(pattern) for pattern in TREE_CELLS)
    register_text = ", ".join("%s %s" % (literal(pattern), "/".join(sorted(pins))) for pattern, pins in REGISTERS)
    lines = [".. generated by scripts/gate_distance.py from %s (%s)" % (project_path(args.def_path), args.run), "",
             title, "=" * len(title), "",
             "Each gate's gated clock is followed through the clock tree cells (%s) to the clock pins of the "
             "registers (%s). Places are %s. The unit of the registers is the one that most of them belong to."
             % (tree_text, register_text, places), ""]
    lines += list_table("Summary of %d gates (um)" % len(results), ["Distance", "Median", "Mean", "Largest"],
                        [[name] + ["%.1f" % figure for figure in (statistics.median(values), statistics.mean(values),
                                                                  max(values))]
                         for name, values in (("gate to centroid, Euclidean", euclidean),
                                              ("gate to centroid, Manhattan", manhattan),
                                              ("farthest register to centroid, Euclidean", spreads))])
    rows = []
    for gate, unit, register_unit, count, tree, place, centroid, manhattan_value, euclidean_value, spread in results:
        rows.append([literal(gate), literal(unit), literal(register_unit), "%d" % count, "%d" % tree,
                     "(%.2f, %.2f)" % place, "(%.2f, %.2f)" % centroid, "%.1f" % euclidean_value,
                     "%.1f" % manhattan_value, "%.1f" % spread])
    lines += list_table("Clock gates by distance from the centroid of their registers (um)",
                        ["Gate", "Unit", "Unit of the registers", "Registers", "Tree cells", "Gate",
                         "Register centroid", "Euclidean", "Manhattan", "Farthest register"], rows)
    directory = os.path.dirname(args.output)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    print("clock gates of %s: %d gates, %d registers behind them, table in %s"
          % (args.def_path, len(results), sum(row[3] for row in results), args.output))
    print("gate to register centroid, %s: median %.1f um, mean %.1f um Euclidean; median %.1f um, mean %.1f um "
          "Manhattan" % (places.split(",")[0], statistics.median(euclidean), statistics.mean(euclidean),
                         statistics.median(manhattan), statistics.mean(manhattan)))
    print("farthest register to its centroid: median %.1f um" % statistics.median(spreads))
    for gate, unit, register_unit, count, _, _, _, manhattan_value, euclidean_value, _ in results[:3]:
        print("largest  %s (unit %s): %.1f um Euclidean, %.1f um Manhattan, %d registers of %s"
              % (gate, unit, euclidean_value, manhattan_value, count, register_unit))
    print("pass  every gate reaches its registers through buffers and inverters only")


if __name__ == "__main__":
    main()
