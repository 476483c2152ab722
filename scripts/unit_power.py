#!/usr/bin/env python3
"""Power of each unit on the workload, by power class, from the per-instance table of a sign-off run."""

import argparse
import json
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ReadError, read_liberty, read_netlist, read_power, unit_of  # noqa: E402
from paths import project_path  # noqa: E402

TOLERANCE_MW = 0.05
CLASSES = ["clock", "sequential", "combinational", "macro", "pad"]
COLUMNS = ["Clock", "Sequential", "Combinational", "Other", "Total"]
CLOCK_TREE = "clock tree"
PADS = "pad ring"
UNLOADED = "cells without load"
PHYSICAL = "physical cells"
LAYOUT_ROWS = [CLOCK_TREE, PADS, UNLOADED, PHYSICAL]


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def read_clock_ports(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read the constraints %s: %s" % (path, error.strerror))
    ports = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] not in ("create_clock", "create_generated_clock"):
            continue
        if words[0] == "create_generated_clock":
            fail("%s:%d: generated clocks are not traced" % (path, number))
        sources = re.findall(r"\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if "[" in line and not sources:
            fail("%s:%d: clock source is not a port: %s" % (path, number, line.strip()))
        for source in sources:
            ports += source.split()
    if not ports:
        fail("no clock on a port in %s" % path)
    return ports


def clock_nets(netlist, cells, ports):
    """Nets that a clock of the constraints reaches through combinational cells and clock gates."""
    # Case analysis is not applied. A clock that only a constant stops would be counted as clock
    # here, and the class totals, held to the run's report, would show it.
    reached = set()
    waiting = list(ports)
    while waiting:
        net = waiting.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell_name, pins = netlist.instances[instance]
            cell = cells[cell_name]
            if cell.macro or (cell.sequential and not cell.clock_gate):
                continue
            if cell.clock_gate and pin not in cell.clock_pins:
                continue
            for output in cell.outputs():
                waiting += pins.get(output, [])
    return reached


def power_class(cell, outputs, clocks):
    # macros and pads first, then the clock network ahead of the registers, so that clock gates count as clock
    if cell.macro:
        return "macro"
    if cell.pad:
        return "pad"
    if outputs and all(net in clocks for net in outputs):
        return "clock"
    if cell.sequential:
        return "sequential"
    return "combinational"


def build_table(args):
    try:
        cells = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist, cells)
        power = read_power(args.power)
    except ReadError as error:
        fail(str(error))
    try:
        figures = json.load(open(args.report))["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail("cannot read the figures of %s: %s" % (args.report, error))
    clocks = clock_nets(netlist, cells, read_clock_ports(args.sdc))

    missing = [name for name in netlist.instances if name not in power]
    if missing:
        fail("instances of %s missing from the power table: %d, the first %s" % (args.netlist, len(missing), missing[0]))

    # class and row of every instance with a unit or a fixed row
    classes = {}
    rows = {}
    for name, (cell_name, *values) in power.items():
        cell = cells.get(cell_name)
        if name not in netlist.instances:
            # Physical cells are not in the netlist: fill, antenna diodes, bond pads, pad ring fill and corners.
            if cell is not None and cell.outputs():
                fail("instance %s (%s) of the power table is not in %s" % (name, cell_name, args.netlist))
            if cell is None and any(values):
                fail("instance %s has power but its cell %s has no Liberty view" % (name, cell_name))
            classes[name] = "pad" if cell is not None and cell.pad else "combinational"
            rows[name] = PHYSICAL
            continue
        netlist_cell, pins = netlist.instances[name]
        if netlist_cell != cell_name:
            fail("instance %s is a %s in the power table and a %s in %s" % (name, cell_name, netlist_cell, args.netlist))
        outputs = [net for pin in cell.outputs() for net in pins.get(pin, [])]
        classes[name] = power_class(cell, outputs, clocks)
        unit = unit_of(name)
        if unit:
            rows[name] = unit
        elif classes[name] == "pad":
            rows[name] = PADS
        elif classes[name] == "clock":
            rows[name] = CLOCK_TREE

    # Cells without a unit in their name take the unit that most of their loads belong to,
    # through chains of such cells, and ties go to the first unit by name.
    output_ports = {net for port, direction in netlist.ports.items() if direction != "input" for net in netlist.bits(port)}
    spread = {}
    named = len(rows)
    for start in power:
        if start in rows:
            continue
        stack = [(start, False)]
        path = set()
        while stack:
            name, expanded = stack.pop()
            if name in rows:
                continue
            cell_name, pins = netlist.instances[name]
            nets = [net for pin in cells[cell_name].outputs() for net in pins.get(pin, [])]
            loads = [load for net in nets for load, _ in netlist.loads.get(net, [])]
            if not expanded:
                path.add(name)
                stack.append((name, True))
                for load in loads:
                    if load in path:
                        fail("combinational loop through %s and %s" % (name, load))
                    if load not in rows:
                        stack.append((load, False))
                continue
            votes = Counter(rows[load] for load in loads)
            votes.update(PADS for net in nets if net in output_ports)
            if not votes:
                rows[name] = UNLOADED
            else:
                rows[name] = min(votes, key=lambda row: (-votes[row], row))
                if len(votes) > 1:
                    spread[name] = votes
            path.discard(name)

    table = defaultdict(lambda: defaultdict(float))
    for name, (_, _, _, _, total) in power.items():
        table[rows[name]][classes[name]] += total * 1000.0

    # class totals against the run's own figures
    sums = {kind: sum(row[kind] for row in table.values()) for kind in CLASSES}
    for kind in CLASSES:
        key = "%s_power_mw" % kind
        if key not in figures:
            fail("%s has no figure %s" % (args.report, key))
        if abs(sums[kind] - figures[key]) > TOLERANCE_MW:
            fail("%s power %.3f mW against %.3f mW in %s" % (kind, sums[kind], figures[key], args.report))
    grand = sum(sums.values())
    if "power_mw" not in figures or abs(grand - figures["power_mw"]) > TOLERANCE_MW:
        fail("total power %.3f mW against %s mW in %s" % (grand, figures.get("power_mw"), args.report))

    units = sorted((row for row in table if row not in LAYOUT_ROWS), key=lambda row: -sum(table[row].values()))
    order = units + [row for row in LAYOUT_ROWS if row in table]

    def row_values(row):
        values = [table[row][kind] for kind in ("clock", "sequential", "combinational")]
        return values + [table[row]["macro"] + table[row]["pad"], sum(table[row].values())]

    spread_power = sum(power[name][4] for name in spread) * 1000.0
    lines = [".. generated by scripts/unit_power.py from %s, %s and %s"
             % tuple(project_path(path) for path in (args.power, args.netlist, args.report)), "",
             ".. list-table:: Power by unit on the workload, %s (mW)" % args.run, "   :header-rows: 1", "",
             "   * - Unit"] + ["     - %s" % column for column in COLUMNS]
    for row in order + ["total"]:
        values = row_values(row) if row != "total" else [sum(row_values(item)[index] for item in order) for index in range(5)]
        lines += ["   * - %s" % row] + ["     - %.3f" % value for value in values]
    note = ("Other is the power of the SRAMs and the pad cells. Cells without a unit in their name (the numbered "
            "cells of synthesis, and the buffers, hold cells and remapped gates of the layout) are counted in the "
            "unit that most of their loads belong to: {:,} cells, of which {:,} ({:.3f} mW) drive loads in more "
            "than one unit. The clock tree row holds the clock buffers and cloned clock multiplexers of the layout "
            "and the cells that mostly drive them, and the pad ring row the pad cells and the buffers ahead of "
            "them. The class totals agree with the run's report within {:.2f} mW (clock {:.3f}, sequential {:.3f}, "
            "combinational {:.3f}, macro {:.3f}, pad {:.3f}).").format(
        len(power) - named, len(spread), spread_power, TOLERANCE_MW, sums["clock"], sums["sequential"],
        sums["combinational"], sums["macro"], sums["pad"])
    lines += [""] + textwrap.wrap(note, 100) + [""]
    write(args.output, lines)
    print("pass  power of %d rows, %.3f mW, written to %s" % (len(order), grand, args.output))


def read_table(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read the table %s: %s" % (path, error.strerror))
    caption = re.search(r"^\.\. list-table:: (.*)$", text, re.M)
    entries = re.findall(r"^   \* - (.*)\n((?:     - .*\n)*)", text, re.M)
    if not caption or not entries:
        fail("%s holds no list-table of unit power" % path)
    header = [entries[0][0]] + re.findall(r"     - (.*)", entries[0][1])
    if header != ["Unit"] + COLUMNS:
        fail("%s has the columns %s" % (path, ", ".join(header)))
    rows = {}
    for name, body in entries[1:]:
        try:
            values = [float(value) for value in re.findall(r"     - (.*)", body)]
        except ValueError:
            fail("%s: unreadable row %s" % (path, name))
        if len(values) != len(COLUMNS):
            fail("%s: row %s has %d values" % (path, name, len(values)))
        rows[name] = values
    if "total" not in rows:
        fail("%s has no total row" % path)
    return caption.group(1), rows


def compare(args):
    before_caption, before = read_table(args.before)
    after_caption, after = read_table(args.after)
    names = [name for name in before if name != "total"] + [name for name in after if name not in before and name != "total"]
    lines = [".. generated by scripts/unit_power.py compare from %s and %s"
             % (project_path(args.before), project_path(args.after)), "",
             ".. list-table:: Power by unit before and after (mW)", "   :header-rows: 1", "",
             "   * - Unit"]
    for column in COLUMNS:
        lines += ["     - %s before" % column, "     - %s after" % column]
    lines.append("     - Change")
    for name in names + ["total"]:
        lines.append("   * - %s" % name)
        for index in range(len(COLUMNS)):
            for side in (before, after):
                lines.append("     - %s" % ("%.3f" % side[name][index] if name in side else "-"))
        change = (after[name][-1] if name in after else 0.0) - (before[name][-1] if name in before else 0.0)
        lines.append("     - %+.3f" % change)
    lines += ["", "Before: %s. After: %s." % (before_caption, after_caption), ""]
    write(args.output, lines)
    print("pass  %d rows compared, total %.3f mW before and %.3f mW after, written to %s"
          % (len(names), before["total"][-1], after["total"][-1], args.output))


def write(path, lines):
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
    except OSError as error:
        fail("cannot write %s: %s" % (path, error.strerror))


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    table = modes.add_parser("table", help="power by unit of one sign-off run")
    table.add_argument("--power", required=True, help="per-instance power table of the run")
    table.add_argument("--report", required=True, help="report.json of the same run")
    table.add_argument("--netlist", required=True, help="routed netlist that the run read")
    table.add_argument("--liberty", action="append", required=True)
    table.add_argument("--sdc", required=True, help="functional constraints, for the clock ports")
    table.add_argument("--run", required=True, help="name of the sign-off run")
    table.add_argument("--output", required=True)
    side_by_side = modes.add_parser("compare", help="two tables of this script side by side")
    side_by_side.add_argument("--before", required=True)
    side_by_side.add_argument("--after", required=True)
    side_by_side.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.mode == "table":
        build_table(args)
    else:
        compare(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
