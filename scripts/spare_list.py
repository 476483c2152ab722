#!/usr/bin/env python3
"""Spare cells of a routed DEF, by group and kind, with their places and the connections of those that
a metal-only fix has used."""

import argparse
import collections
import re
import sys

from layout import ReadError, read_def, read_lef

SPARE = re.compile(r"spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_MASTER = "sg13g2_tielo"
TIE_OUTPUT = "L_LO"
TIE_LOADS = 8


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def list_table(title, header, rows, widths=None):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    return lines + [""]


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, for the pin directions")
parser.add_argument("--run", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

try:
    macros, vias = read_lef(args.lef)
    design = read_def(args.def_path, vias)
except (OSError, ReadError) as error:
    print("ERROR " + str(error))
    sys.exit(2)
units = design.units()

spares = {}
for name, component in design.components.items():
    match = SPARE.match(name)
    if match:
        spares[name] = (match, component)
if not spares:
    fail("no spare cell in %s" % args.def_path)
missing = sorted({component.master for component in design.components.values() if component.master not in macros})
if missing:
    print("ERROR %d masters are in no LEF given: %s" % (len(missing), ", ".join(missing[:10])))
    sys.exit(2)


def direction(instance, pin):
    if instance == "PIN":
        return "INPUT" if "+ DIRECTION OUTPUT" in design.pins.get(pin, "") else "OUTPUT"
    return macros[design.components[instance].master].directions.get(pin)


def is_tie(pin):
    return pin[0] in spares and spares[pin[0]][1].master == TIE_MASTER and pin[1] == TIE_OUTPUT


net_of = {}
for net_name, net in design.nets.items():
    for pin in net.pins:
        net_of[pin] = net_name

# tie nets: one tie cell and at most eight inputs
problems = []
tie_nets = {}
for net_name, net in design.nets.items():
    ties = [pin for pin in net.pins if is_tie(pin)]
    if not ties:
        continue
    tie_nets[net_name] = ties[0][0]
    for pin in sorted(net.pins):
        if is_tie(pin):
            continue
        if pin[0] in spares and direction(*pin) == "OUTPUT":
            problems.append("output %s/%s is connected to the tie net %s" % (pin[0], pin[1], net_name))
        elif direction(*pin) != "INPUT":
            problems.append("tie net %s has the driver %s/%s beside its tie cell" % (net_name, pin[0], pin[1]))
    if len(ties) > 1:
        problems.append("tie net %s has %d tie cells" % (net_name, len(ties)))
    loads = sum(1 for pin in net.pins if direction(*pin) == "INPUT")
    if loads > TIE_LOADS:
        problems.append("tie net %s has %d loads, over the fanout limit of %d" % (net_name, loads, TIE_LOADS))

# each spare cell: tied and open, or used with every input driven and its output loaded
connections = {}
for name, (match, component) in sorted(spares.items()):
    if component.status not in ("PLACED", "FIXED"):
        problems.append("%s is %s" % (name, component.status))
    pins = macros[component.master].directions
    if component.master == TIE_MASTER:
        net_name = net_of.get((name, TIE_OUTPUT))
        others = [pin for pin in design.nets[net_name].pins if pin[0] not in spares] if net_name else []
        if others:
            connections[name] = ["%s: %s, loads %d outside the spare cells" % (TIE_OUTPUT, net_name, len(others))]
        continue
    changed = []
    for pin, way in sorted(pins.items()):
        if way not in ("INPUT", "OUTPUT"):
            continue
        net_name = net_of.get((name, pin))
        if way == "INPUT" and net_name is None:
            problems.append("input %s/%s is open" % (name, pin))
        elif way == "INPUT" and net_name not in tie_nets:
            drivers = sorted("%s/%s" % other for other in design.nets[net_name].pins if direction(*other) == "OUTPUT")
            if len(drivers) != 1:
                problems.append("input %s/%s is on net %s, which has %s" % (
                    name, pin, net_name, "no driver" if not drivers else "the drivers " + ", ".join(drivers)))
            changed.append("%s: %s, from %s" % (pin, net_name, ", ".join(drivers) or "no driver"))
        elif way == "OUTPUT" and net_name is not None:
            loads = [other for other in design.nets[net_name].pins if other != (name, pin)]
            drivers = [other for other in loads if direction(*other) == "OUTPUT"]
            if drivers:
                problems.append("output %s/%s is connected to net %s, which %s drives"
                                % (name, pin, net_name, ", ".join("%s/%s" % other for other in sorted(drivers))))
            elif not loads:
                problems.append("output %s/%s is on net %s without a load" % (name, pin, net_name))
            kinds = collections.Counter("%s %s" % (design.components[other[0]].master if other[0] != "PIN" else "PIN",
                                                   other[1]) for other in loads)
            changed.append("%s: %s, loads %s" % (pin, net_name, ", ".join("%d %s" % (count, kind)
                                                                            for kind, count in sorted(kinds.items()))))
    if changed:
        connections[name] = changed
        output = [pin for pin, way in pins.items() if way == "OUTPUT"]
        if not any(net_of.get((name, pin)) for pin in output):
            problems.append("%s has an input taken off its tie net and its output open" % name)
for problem in problems:
    print("FAIL  " + problem)
if problems:
    sys.exit(1)

kinds = collections.Counter(component.master for match, component in spares.values())
used_kinds = collections.Counter(spares[name][1].master for name in connections)
groups = collections.defaultdict(list)
for name, (match, component) in spares.items():
    groups[(int(match.group(1)), int(match.group(2)))].append((name, component))

lines = ["Spare cells", "===========", "",
         "Generated by scripts/spare_list.py from the routed DEF of %s. An unused spare cell has every input tied "
         "low through its group's tie cells and its output open. A used cell has an input taken off its tie net or "
         "its output connected, and is listed with those connections." % args.run, ""]
lines += list_table("Spare cells by kind", ["Cell", "Placed", "Used", "Left"],
                    [[master, kinds[master], used_kinds[master], kinds[master] - used_kinds[master]]
                     for master in sorted(kinds)]
                    + [["all", sum(kinds.values()), len(connections), sum(kinds.values()) - len(connections)]])
if connections:
    lines += list_table("Spare cells used and their connections", ["Instance", "Cell", "Connections"],
                        [[name, spares[name][1].master, "; ".join(connections[name])] for name in sorted(connections)])
else:
    lines += ["No spare cell is used.", ""]
rows = []
for key in sorted(groups):
    for name, component in sorted(groups[key], key=lambda item: item[0]):
        x, y = component.location
        rows.append([name, component.master, "%.3f" % (x / units), "%.3f" % (y / units), component.orientation,
                     "used" if name in connections else "spare"])
lines += list_table("Spare cells and their places (lower left corner, um)",
                    ["Instance", "Cell", "x", "y", "Orientation", "State"], rows)
open(args.output, "w").write("\n".join(lines))
logic = sum(count for master, count in kinds.items() if master != TIE_MASTER)
used_logic = sum(count for master, count in used_kinds.items() if master != TIE_MASTER)
print("spare cells: %d groups, %d logic cells and %d tie cells; %d used%s, leaving %d logic cells and %d tie cells"
      % (len(groups), logic, kinds[TIE_MASTER], len(connections),
         " (%s)" % ", ".join(sorted(connections)) if connections else "", logic - used_logic,
         kinds[TIE_MASTER] - used_kinds[TIE_MASTER]))
for name in sorted(connections):
    print("used  %s (%s): %s" % (name, spares[name][1].master, "; ".join(connections[name])))
print("spare cells left by kind: %s" % ", ".join("%s %d" % (master, kinds[master] - used_kinds[master])
                                                 for master in sorted(kinds)))
print("pass  every unused input tied, every unused output open, every used input driven and every used output loaded")
