#!/usr/bin/env python3
"""Setup and hold of scan_en at every scan flop's and clock gate's test enable, from the timer's pin
tables of each corner."""

import argparse
import collections
import math
import os
import re
import sys

import layout
from paths import project_path

HEADER = ["pin", "class", "check", "slack", "arrival", "insertion", "net"]
CLASSES = {"scan_flop": "scan flops", "clock_gate": "clock gates"}
CHECKS = ("setup", "hold")
WARNING = re.compile(r"^\[WARNING (STA-\d+)\] (.*)$")


class Incomplete(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Incomplete("%s: %r is no number" % (where, text))
    return value


def read_pins(path):
    """Pin figures of one corner: {pin: {"class", "net", "setup": (slack, arrival, insertion), "hold": ...}}."""
    if not os.path.isfile(path):
        raise Incomplete("no pin table %s" % path)
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Incomplete("%s: the header is not %s" % (path, " ".join(HEADER)))
    pins = {}
    ended = None
    for index, line in enumerate(lines[1:], 2):
        where = "%s:%d" % (path, index)
        fields = line.split("\t")
        if ended is not None:
            raise Incomplete("%s: a line after the end line" % where)
        if fields[0] == "end":
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].startswith("origin "):
                raise Incomplete("%s: unreadable end line %r" % (where, line))
            ended = (int(fields[1]), fields[2].split(" ", 1)[1])
            continue
        if len(fields) != len(HEADER):
            raise Incomplete("%s: unreadable line %r" % (where, line))
        pin, kind, check, slack, arrival, insertion, net = fields
        if kind not in CLASSES and kind != "other" or check not in CHECKS:
            raise Incomplete("%s: unknown class or check in %r" % (where, line))
        entry = pins.setdefault(pin, {"class": kind, "net": net})
        if entry["class"] != kind or check in entry:
            raise Incomplete("%s: %s is listed twice" % (where, pin))
        if slack == "none":
            if arrival != "-" or insertion != "-":
                raise Incomplete("%s: a pin without slack has figures" % where)
            entry[check] = None
        else:
            entry[check] = (number(slack, where), number(arrival, where), number(insertion, where))
    if ended is None:
        raise Incomplete("%s has no end line, so it was cut off" % path)
    if ended[0] != len(pins):
        raise Incomplete("%s: the end line counts %d pins, the table holds %d" % (path, ended[0], len(pins)))
    for pin, entry in pins.items():
        if any(check not in entry for check in CHECKS):
            raise Incomplete("%s: %s has no line for each check" % (path, pin))
    return pins, ended[1]


def read_log(path):
    """Warnings of the timer session, split into antenna diodes that the netlist lacks and the rest."""
    if not os.path.isfile(path):
        raise Incomplete("no session log %s" % path)
    text = open(path).read()
    if re.search(r"^\[ERROR|^Error", text, re.M):
        raise Incomplete("%s holds an error" % path)
    antenna = []
    other = []
    for line in text.splitlines():
        match = WARNING.match(line)
        if match:
            (antenna if "ANTENNA_" in match.group(2) else other).append(line)
    return antenna, other


def literal(text):
    return "``%s``" % text


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += ["   * - %s" % row[0]] + ["     - %s" % cell for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, help="ROLE=NAME=TABLE, the log beside it")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout, for the pins' places")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--input-delay", required=True, help="MIN,MAX in ns on scan_clk")
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--stand-in", help="what the netlist stands in for; parasitics may then miss its changed pins")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    corners = []
    try:
        low, high = (float(value) for value in args.input_delay.split(","))
        for item in args.corner:
            role, name, path = item.split("=", 2)
            pins, origin = read_pins(path)
            antenna, other = read_log(os.path.splitext(path)[0] + ".log")
            corners.append((role, name, pins, origin, antenna, other))
        if not corners:
            raise Incomplete("no corner given")
        components, units = layout.read_components(args.def_path)
        macros, _ = layout.read_lef(args.lef)
    except (Incomplete, layout.ReadError, ValueError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)

    failures = []
    summary = []
    insertion_rows = []
    for role, name, pins, origin, antenna, other in corners:
        for kind, label in CLASSES.items():
            members = {pin: entry for pin, entry in pins.items() if entry["class"] == kind}
            timed = [pin for pin, entry in members.items() if all(entry[check] for check in CHECKS)]
            if not members:
                failures.append("%s, %s: the netlist has no such pin" % (label, role))
            elif len(timed) < len(members):
                untimed = sorted(set(members) - set(timed))
                failures.append("%s, %s: %d of %d SCE pins timed from scan_en, none at %s (net %s)%s"
                                % (label, role, len(timed), len(members), untimed[0], members[untimed[0]]["net"],
                                   " and %d more" % (len(untimed) - 1) if len(untimed) > 1 else ""))
            for check in CHECKS:
                figures = [(members[pin][check][0], pin) for pin in timed]
                if not figures:
                    summary.append([label, role, check, "0 of %d" % len(members), "-", "-", "-", "-", "-"])
                    continue
                slack, pin = min(figures)
                below = sum(1 for value, _ in figures if value < 0)
                instance = pin.rsplit("/", 1)[0]
                place = components.get(instance)
                where = "%.0f, %.0f" % layout.centre(place, macros, units) if place and place.location else "not placed"
                limit = "max %.3f" % (high + slack) if check == "setup" else "min %.3f" % (low - slack)
                summary.append([label, role, check, "%d of %d" % (len(timed), len(members)), "%+.3f" % slack,
                                limit, literal(pin), where, "%d" % below])
                if below:
                    failures.append("%s %s %s: worst %+.3f ns at %s, %d of %d pins below zero"
                                    % (label, role, check, slack, pin, below, len(timed)))
            if timed:
                insertion_rows.append([role, label, "%.3f" % min(members[pin]["hold"][2] for pin in timed),
                                       "%.3f" % max(members[pin]["setup"][2] for pin in timed)])
        strays = sorted(pin for pin, entry in pins.items() if entry["class"] == "other")
        if strays:
            failures.append("%s: scan_en reaches %d pins that are no test enable of a scan flop or clock gate, "
                            "first %s" % (role, len(strays), strays[0]))
        if other:
            print("%s: %d warnings of the parasitics or the netlist, first: %s" % (role, len(other), other[0]))
            if not args.stand_in:
                failures.append("%s: the parasitics do not match the netlist (%d warnings)" % (role, len(other)))

    lines = [".. generated by scripts/scan_en_table.py (make scan-en-timing) from the timer's pin tables of each corner",
             ""]
    text = ("Run %s. scan_en is timed from its pad to the test enable (SCE) of every scan flop and clock gate, "
            "in the shift mode's constraints with its scan_en constant left out, an input delay of %.1f ns (min) and "
            "%.1f ns (max) on scan_clk, and propagated clocks. The delay limit of a row is the largest maximum or "
            "the smallest minimum input delay at which every pin of the row would meet its check. The netlist is %s "
            "with the parasitics of %s, one timer session a corner. Places are cell centres in the DEF %s."
            % (args.run, low, high, literal(project_path(args.netlist)), literal(project_path(args.parasitics)),
               literal(project_path(args.def_path))))
    if args.stand_in:
        text += " The netlist is a stand-in: %s." % args.stand_in
    lines += [text, ""]
    origins = sorted({origin for _, _, _, origin, _, _ in corners})
    lines += ["Every path enters the chip at %s." % " or ".join(literal(origin) for origin in origins)]
    counts = collections.OrderedDict()
    for role, name, pins, origin, antenna, other in corners:
        counts.setdefault((len(antenna), len(other)), []).append("%s (%s)" % (role, name))
    for (antenna, other), names in counts.items():
        where = "At the %s corner" % names[0] if len(names) == 1 else "At the %s corners" % " and ".join(names)
        if antenna:
            lines[-1] += (" %s, %d lines of the parasitics name antenna diodes that the netlist does not hold, "
                          "whose pin capacitance is therefore left out." % (where, antenna))
        if other:
            lead = "A further %d lines" % other if antenna else "%s, %d lines" % (where, other)
            lines[-1] += (" %s name pins that the netlist does not connect as the parasitics do, and those pins "
                          "were timed without their wires." % lead)
    lines += [""]
    lines += list_table("Worst slack of scan_en at the test enable pins (ns)",
                        ["Class", "Corner", "Check", "Pins timed", "Worst slack", "Delay limit", "Pin", "Place (um)",
                         "Pins below zero"], summary)
    lines += list_table("Insertion delay of the scan_en tree from its pad (ns)",
                        ["Corner", "Class", "Earliest arrival", "Latest arrival"], insertion_rows)
    if failures:
        lines += ["Misses::", ""] + ["   " + failure for failure in failures] + [""]
    else:
        lines += ["Every test enable pin is timed and meets setup and hold at every corner.", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    for row in summary:
        print("%-11s %-4s %-5s %-12s %8s  %-10s %s" % tuple(row[:6] + [row[6].strip("`")]))
    for row in insertion_rows:
        print("insertion %-4s %-11s %s to %s ns" % tuple(row))
    for failure in failures:
        print("FAIL  " + failure)
    if failures:
        sys.exit(1)
    print("pass  scan_en meets setup and hold at every test enable pin")


if __name__ == "__main__":
    main()
