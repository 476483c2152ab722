#!/usr/bin/env python3
"""Budget and measured slack of every signal pad, in each mode, from a sign-off run."""

import argparse
import csv
import json
import os
import re
import sys

TOLERANCE_NS = 0.0005


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def read_signal_pads(path):
    text = open(path).read()
    table = re.search(r"csv-table::.*?\n   :header: (.*?)\n(?:   :.*?\n)*\n((?:   .*\n?)+)", text)
    if not table:
        fail("no pad list table in %s" % path)
    header = next(csv.reader([table.group(1)], skipinitialspace=True))
    pads = []
    for line in table.group(2).splitlines():
        row = dict(zip(header, next(csv.reader([line.strip()], skipinitialspace=True))))
        if row.get("Direction") in ("in", "out"):
            pads.append(row["Net"])
    return pads


def statements(path):
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def ports_of(text):
    return re.findall(r"get_ports \{([^}]*)\}", text)


def read_constraints(path):
    """Clocks, port delays, bounds, hold exceptions, drivers and constants as the timer held them."""
    found = {"clocks": {}, "delays": {}, "bounds": {}, "hold_cut_ports": set(), "hold_cut_clocks": set(),
             "slew": {}, "load": {}, "constant": {}}
    for line in statements(path):
        words = line.split()
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            found["clocks"][name] = {"period": float(re.search(r"-period ([\d.]+)", line).group(1)),
                                     "port": ports_of(line)[0] if ports_of(line) else None}
        elif words[0] in ("set_input_delay", "set_output_delay"):
            value = float(words[1])
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            edge = "fall" if "-clock_fall" in words else "rise"
            sides = [side for side in ("min", "max") if "-" + side in words] or ["min", "max"]
            for port in ports_of(line):
                entry = found["delays"].setdefault(port, {"kind": words[0][4:-6], "clock": clock, "edge": edge})
                for side in sides:
                    entry[side] = value
        elif words[0] == "set_max_delay":
            value = float(words[-1])
            ends = re.findall(r"-(from|to) (\[list .*?\]\]|\[get_\w+ \{[^}]*\}\])", line)
            for side, target in ends:
                for port in ports_of(target):
                    found["bounds"][port] = value
        elif words[0] == "set_false_path" and "-hold" in words and "-setup" not in words:
            ends = dict(re.findall(r"-(from|to) (\[list .*?\]\]|\[get_\w+ \{[^}]*\}\])", line))
            if any("get_ports" in target for target in ends.values()):
                for target in ends.values():
                    found["hold_cut_ports"].update(ports_of(target))
            elif "from" in ends and "to" in ends:
                for launch in re.findall(r"get_clocks \{([^}]*)\}", ends["from"]):
                    for capture in re.findall(r"get_clocks \{([^}]*)\}", ends["to"]):
                        found["hold_cut_clocks"].add((launch, capture))
        elif words[0] == "set_driving_cell":
            slew = re.search(r"-input_transition_rise ([\d.]+)", line)
            for port in ports_of(line):
                found["slew"][port] = float(slew.group(1)) if slew else None
        elif words[0] == "set_load":
            # the timer writes loads in fF
            for port in ports_of(line):
                found["load"][port] = float(words[-3]) / 1000.0
        elif words[0] == "set_case_analysis":
            for port in ports_of(line):
                found["constant"][port] = words[1]
    return found


def read_ports(path):
    measured = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["port", "direction", "delay", "slack"]:
            fail("%s is no port timing table" % path)
        for line in handle:
            cells = line.rstrip("\n").split("\t")
            if len(cells) != len(header):
                fail("unparsed line in %s: %s" % (path, line.strip()))
            row = dict(zip(header, cells))
            measured[(row["port"], row["delay"])] = row
    return measured


def read_signoff_ports(path):
    """The run's own worst path at each endpoint, where a port starts or ends it."""
    found = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            cells = line.rstrip("\n").split("\t")
            if len(cells) < 7:
                fail("unparsed slack line in %s: %s" % (path, line.strip()))
            delay, slack, endpoint, startpoint = cells[1], float(cells[4]), cells[5], cells[6]
            if "/" not in endpoint:
                found.append((endpoint, delay, slack, endpoint))
            if "/" not in startpoint:
                found.append((startpoint, delay, slack, endpoint))
    return found


def figure(value):
    return "%+.3f" % value


def budget_text(port, constraints):
    delay = constraints["delays"].get(port)
    bound = constraints["bounds"].get(port)
    if delay:
        edge = ", falling" if delay["edge"] == "fall" else ""
        low = delay.get("min")
        high = delay.get("max")
        return "%s %s%s" % (delay["kind"], delay["clock"], edge), "%.1f, %.1f" % (low, high)
    if bound is not None:
        return "bound", "max %.1f" % bound
    return "-", "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--ports", required=True, help="folder of the port timing tables, MODE_ROLE.tsv")
    parser.add_argument("--pad-list", required=True, help="generated pad list")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True, help="ROLE=CORNER, slow and fast")
    parser.add_argument("--report", help="report.json of the run, if not in its folder")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    corners = dict(item.split("=", 1) for item in args.corner)
    if sorted(corners) != ["fast", "slow"]:
        fail("--corner needs slow=NAME and fast=NAME")
    pads = read_signal_pads(args.pad_list)
    if len(pads) != 43:
        fail("%d signal pads in %s, expected 43" % (len(pads), args.pad_list))

    report = args.report or os.path.join(args.signoff, "report.json")
    try:
        verdict = json.load(open(report))
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (report, error))
    checks = verdict.get("checks", {})
    if "slack" not in checks:
        fail("%s has no slack check" % report)
    slack_status = checks["slack"].get("status")

    rows = []
    misses = []
    compared = 0
    for mode in args.mode:
        constraints = {}
        measured = {}
        for role, corner in sorted(corners.items()):
            folder = os.path.join(args.signoff, "timing", mode, corner)
            for name in ("effective.sdc", "sta.tsv"):
                if not os.path.isfile(os.path.join(folder, name)):
                    fail("no %s in %s" % (name, folder))
            constraints[role] = read_constraints(os.path.join(folder, "effective.sdc"))
            table = os.path.join(args.ports, "%s_%s.tsv" % (mode, role))
            if not os.path.isfile(table):
                fail("no port timing table %s" % table)
            measured[role] = read_ports(table)

            # the port session must agree with the run wherever the run names a port
            for port, delay, slack, endpoint in read_signoff_ports(os.path.join(folder, "sta.tsv")):
                mine = measured[role].get((port, delay))
                if mine is None or mine["slack"] == "none":
                    misses.append("%s %s %s: the run times %s, the port session finds no path" % (mode, corner, port, delay))
                    continue
                value = float(mine["slack"])
                if value > slack + TOLERANCE_NS or (mine["endpoint"] == endpoint and abs(value - slack) > TOLERANCE_NS):
                    misses.append("%s %s %s %s: %.4f in the port session, %.4f in the run"
                                  % (mode, corner, port, delay, value, slack))
                compared += 1

        held = constraints["slow"]
        for port in pads:
            clock_port = [name for name, clock in held["clocks"].items() if clock["port"] == port]
            if port in held["constant"]:
                rows.append([port, mode, "constant %s" % held["constant"][port], "-", "-", "-", "-", "-", "-", "-",
                             "case analysis"])
                continue
            if clock_port:
                clock = held["clocks"][clock_port[0]]
                rows.append([port, mode, "clock %s" % clock_port[0], "period %.3f" % clock["period"], "-", "-",
                             "-", "-", "-", "-", "clock pad"])
                continue
            timing, window = budget_text(port, held)
            if timing == "-":
                rows.append([port, mode, "-", "-", "-", "-", "-", "-", "-", "-", "not timed in this mode"])
                continue
            load = "%.0f pF" % held["load"][port] if port in held["load"] else "-"
            slew = "%.1f ns" % held["slew"][port] if held["slew"].get(port) is not None else "-"
            figures = []
            met = True
            for delay, role in (("max", "slow"), ("max", "fast"), ("min", "slow"), ("min", "fast")):
                row = measured[role].get((port, delay))
                if row is None:
                    fail("%s %s: no %s row in the port table of the %s corner" % (port, mode, delay, role))
                if row["slack"] == "none":
                    delay_entry = held["delays"].get(port, {})
                    cut = port in held["hold_cut_ports"]
                    other = measured[role].get((port, "max"))
                    if not cut and other and other["slack"] != "none":
                        launch = delay_entry.get("clock") if port in held["delays"] else None
                        cut = (launch, other["clock"]) in held["hold_cut_clocks"]
                    if delay == "min" and cut:
                        figures.append("no check")
                        continue
                    fail("%s %s %s corner: no %s slack, and no exception removes the check"
                         % (port, mode, role, "setup" if delay == "max" else "hold"))
                value = float(row["slack"])
                met = met and value >= 0
                figures.append(figure(value))
            rows.append([port, mode, timing, window, load, slew] + figures + ["yes" if met else "NO"])

    if misses:
        for miss in misses:
            print("FAIL  " + miss)
        fail("%d port figures disagree with the sign-off run" % len(misses))

    header = ["Pad", "Mode", "Timed against", "Delay min, max (ns)", "Load", "Input slew",
              "Setup slow (ns)", "Setup fast (ns)", "Hold slow (ns)", "Hold fast (ns)", "Met"]
    lines = [
        ".. generated by scripts/io_budgets.py from the constraints as timed and the port timing of a sign-off run",
        "",
        ".. csv-table:: Budgets and measured slack of the signal pads (slack check %s)" % slack_status,
        "   :header: %s" % ", ".join('"%s"' % title if "," in title else title for title in header),
        "",
    ]
    for row in rows:
        lines.append("   " + ", ".join('"%s"' % cell if "," in cell else cell for cell in row))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    judged = [row for row in rows if row[-1] in ("yes", "NO")]
    missed = [row for row in judged if row[-1] == "NO"]
    print("%d rows, %d with a budget, %d run figures compared, %d budgets missed"
          % (len(rows), len(judged), compared, len(missed)))
    if missed:
        fail("budget missed at %s" % ", ".join("%s (%s)" % (row[0], row[1]) for row in missed))
    print("pass  every timed signal pad meets its budget at the slow and fast corners, written to %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
