#!/usr/bin/env python3
"""Setup and hold of the capture cycle at scan_clk, by cause, from the timer's endpoint tables of
each corner."""

import argparse
import collections
import math
import os
import re
import sys

import layout
from paths import project_path

HEADER = ["endpoint", "master", "check", "slack", "startpoint", "start_master", "launch", "capture"]
LATE = {"setup", "recovery", "output setup"}
EARLY = {"hold", "removal", "output hold"}
CAUSES = [
    ("reset", "reset release (recovery and removal)"),
    ("scan data", "scan data inputs, which scan_en low deselects"),
    ("gate enable", "clock gate enables"),
    ("sram", "SRAM inputs"),
    ("input pad", "input pads to registers"),
    ("output pad", "registers to output pads"),
    ("between trees", "between registers of different clock trees"),
    ("one tree", "between registers of one clock tree"),
]
SCAN_EN_CASE = re.compile(r"^set_case_analysis\s+([01])\s+\[get_ports\s+scan_en\]$")


class Incomplete(Exception):
    pass


def commands(path):
    return [line.strip() for line in open(path) if line.strip() and not line.strip().startswith("#")]


def compare_constraints(capture, shift):
    """The capture constraints must be the shift mode's with scan_en low, and differ in nothing else."""
    ours = commands(capture)
    theirs = commands(shift)
    values = [SCAN_EN_CASE.match(line).group(1) for line in ours if SCAN_EN_CASE.match(line)]
    if values != ["0"]:
        raise Incomplete("%s must set scan_en to 0 once, and sets it to %s" % (capture, values or "nothing"))
    ours = [line for line in ours if not SCAN_EN_CASE.match(line)]
    theirs = [line for line in theirs if not SCAN_EN_CASE.match(line)]
    if ours != theirs:
        first = next((pair for pair in zip(ours, theirs) if pair[0] != pair[1]), (ours[-1:], theirs[-1:]))
        raise Incomplete("%s differs from %s beyond scan_en: %r against %r" % (capture, shift, first[0], first[1]))


def cause_of(row):
    pin = row["endpoint"].rsplit("/", 1)[-1]
    if row["check"] in ("recovery", "removal"):
        return "reset"
    if pin == "SCD":
        return "scan data"
    if row["master"].startswith("sg13g2_slgcp") and pin == "GATE":
        return "gate enable"
    if row["master"].startswith("RM_IHPSG13"):
        return "sram"
    if row["start_master"] == "port":
        return "input pad"
    if row["master"] == "port":
        return "output pad"
    if row["launch"] != row["capture"]:
        return "between trees"
    return "one tree"


def read_endpoints(path):
    if not os.path.isfile(path):
        raise Incomplete("no endpoint table %s" % path)
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Incomplete("%s: the header is not %s" % (path, " ".join(HEADER)))
    rows = []
    ended = None
    for index, line in enumerate(lines[1:], 2):
        where = "%s:%d" % (path, index)
        fields = line.split("\t")
        if ended is not None:
            raise Incomplete("%s: a line after the end line" % where)
        if fields[0] == "end":
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].startswith("clock sinks "):
                raise Incomplete("%s: unreadable end line %r" % (where, line))
            ended = int(fields[1])
            continue
        if len(fields) != len(HEADER):
            raise Incomplete("%s: unreadable line %r" % (where, line))
        row = dict(zip(HEADER, fields))
        if row["check"] not in LATE | EARLY:
            raise Incomplete("%s: unknown check %r" % (where, row["check"]))
        try:
            slack = float(row["slack"])
        except ValueError:
            slack = math.nan
        if not math.isfinite(slack):
            raise Incomplete("%s: %r is no slack" % (where, row["slack"]))
        row["slack"] = slack
        row["side"] = "setup" if row["check"] in LATE else "hold"
        row["cause"] = cause_of(row)
        rows.append(row)
    if ended is None:
        raise Incomplete("%s has no end line, so it was cut off" % path)
    if ended != len(rows):
        raise Incomplete("%s: the end line counts %d paths, the table holds %d" % (path, ended, len(rows)))
    for side in ("setup", "hold"):
        if not any(row["side"] == side for row in rows):
            raise Incomplete("%s has no %s path" % (path, side))
    return rows


def unit_of(pin):
    parts = pin.split("/")[0].split(".")
    return parts[1] if parts[0] == "u_core" and len(parts) > 2 else parts[0]


def literal(text):
    return "``%s``" % text


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += ["   * - %s" % row[0]] + ["     - %s" % cell for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, help="ROLE=NAME=TABLE")
    parser.add_argument("--constraints", required=True, help="the capture constraints")
    parser.add_argument("--shift", help="the shift mode's constraints, which they must follow")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout, for the endpoints' places")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    corners = []
    try:
        if args.shift:
            compare_constraints(args.constraints, args.shift)
        for item in args.corner:
            role, name, path = item.split("=", 2)
            corners.append((role, name, read_endpoints(path)))
        components, units = layout.read_components(args.def_path)
        macros, _ = layout.read_lef(args.lef)
    except (Incomplete, layout.ReadError, ValueError, OSError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)

    roles = [role for role, _, _ in corners]
    groups = collections.OrderedDict()
    for role, name, rows in corners:
        for row in rows:
            key = (row["cause"], row["launch"], row["capture"])
            group = groups.setdefault(key, {"endpoints": set(), "worst": {}, "failing": {}})
            group["endpoints"].add(row["endpoint"])
            column = (row["side"], role)
            if column not in group["worst"] or row["slack"] < group["worst"][column][0]:
                group["worst"][column] = (row["slack"], row["endpoint"])
            if row["slack"] < 0:
                group["failing"].setdefault(column, []).append(row)
    order = [cause for cause, _ in CAUSES]
    keys = sorted(groups, key=lambda key: (order.index(key[0]), key[1], key[2]))
    titles = dict(CAUSES)

    overall = []
    failures = []
    for side in ("setup", "hold"):
        for role, name, rows in corners:
            captured = [row for row in rows if row["side"] == side and row["cause"] != "scan data"]
            worst = min(captured, key=lambda row: row["slack"])
            failing = {row["endpoint"] for row in captured if row["slack"] < 0}
            overall.append([side, "%s (%s)" % (role, name), "%+.3f" % worst["slack"], literal(worst["endpoint"]),
                            literal(worst["startpoint"]), "%d" % len(failing)])
            if failing:
                failures.append("%s %s: %d endpoints below zero, worst %+.3f ns at %s"
                                % (side, role, len(failing), worst["slack"], worst["endpoint"]))

    summary = []
    for key in keys:
        group = groups[key]
        cells = []
        for side in ("setup", "hold"):
            for role in roles:
                figure = group["worst"].get((side, role))
                cells.append("%+.3f" % figure[0] if figure else "-")
        failing = {row["endpoint"] for rows in group["failing"].values() for row in rows}
        summary.append([titles[key[0]], key[1], key[2], "%d" % len(group["endpoints"])] + cells + ["%d" % len(failing)])

    mending = []
    for key in keys:
        for (side, role), rows in sorted(groups[key]["failing"].items()):
            worst = min(row["slack"] for row in rows)
            places = []
            for row in rows:
                item = components.get(row["endpoint"].rsplit("/", 1)[0])
                if item is not None and item.location is not None:
                    places.append(layout.centre(item, macros, units))
            if places:
                xs, ys = [x for x, _ in places], [y for _, y in places]
                box = "x %.0f to %.0f, y %.0f to %.0f" % (min(xs), max(xs), min(ys), max(ys))
            else:
                box = "not placed"
            units_named = collections.Counter(unit_of(row["endpoint"]) for row in rows).most_common(3)
            mending.append([titles[key[0]], "%s to %s" % key[1:], "%s %s" % (side, role), "%d" % len(rows),
                            ("add %.3f" if side == "hold" else "take out %.3f") % -worst, box,
                            ", ".join("%s (%d)" % pair for pair in units_named)])

    lines = [".. generated by scripts/capture_table.py (make capture-timing) from the timer's endpoint tables of "
             "each corner", ""]
    lines += ["Run %s. The capture cycle is timed with %s (the shift mode's constraints with scan_en low) on the "
              "netlist %s with the parasitics of %s and propagated clocks, one timer session a corner. Each endpoint "
              "is counted once for setup and once for hold at each corner, with its worst path. Clock trees are "
              "named by the clock multiplexer that the register's clock passes in test mode, and pad stands for "
              "the tester's side of a pad. Places are cell centres in the DEF %s."
              % (args.run, literal(project_path(args.constraints)), literal(project_path(args.netlist)),
                 literal(project_path(args.parasitics)), literal(project_path(args.def_path))), ""]
    lines += list_table("Worst slack of the capture cycle, scan data inputs left out (ns)",
                        ["Check", "Corner", "Worst slack", "Endpoint", "Startpoint", "Endpoints below zero"], overall)
    lines += list_table("Endpoints by cause and clock tree, worst slack (ns)",
                        ["Cause", "Launch", "Capture", "Endpoints"]
                        + ["%s %s" % (side.capitalize(), role) for side in ("setup", "hold") for role in roles]
                        + ["Below zero"], summary)
    if mending:
        lines += list_table("Failing groups, the delay that would mend them and where their endpoints are",
                            ["Cause", "Trees", "Check", "Endpoints", "Path delay to mend (ns)", "Endpoints (um)",
                             "Units"], mending)
    else:
        lines += ["No endpoint of the capture cycle is below zero at any corner, so no group needs mending.", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    for row in overall:
        print("%-5s %-22s %8s  %s" % tuple(row[:3] + [row[3].strip("`")]))
    for row in mending:
        print("failing  %s, %s, %s: %s endpoints, %s ns, %s" % tuple(row[:6]))
    for failure in failures:
        print("FAIL  " + failure)
    if failures:
        sys.exit(1)
    print("pass  every endpoint of the capture cycle meets setup and hold at every corner")


if __name__ == "__main__":
    main()
