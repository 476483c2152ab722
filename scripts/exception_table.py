#!/usr/bin/env python3
"""Table of the timing exceptions and the endpoints that each covers, from the listing sessions."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from collections import defaultdict

EXAMPLES = 2
PRINTED = 5


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def read_listing(path):
    exceptions = {}
    limits = []
    mode = None
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("no listing %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "mode" and len(fields) == 4:
            mode = fields[1]
        elif kind == "exception" and len(fields) == 5:
            key = (fields[1], int(fields[2]))
            comments = [text for text in fields[4].split("|") if text]
            exceptions[key] = {"mode": fields[1], "line": int(fields[2]), "command": fields[3],
                               "reason": comments[-1] if comments else "", "paths": [], "count": None}
        elif kind == "path" and len(fields) == 7:
            key = (fields[1], int(fields[2]))
            if key not in exceptions:
                fail("%s:%d: path of an exception not announced" % (path, number))
            exceptions[key]["paths"].append(tuple(fields[3:7]))
        elif kind == "count" and len(fields) == 4:
            exceptions[(fields[1], int(fields[2]))]["count"] = int(fields[3])
        elif kind == "limit" and len(fields) == 6:
            limits.append((fields[1], int(fields[2]), fields[4], "%s paths read, startpoints cut off" % fields[5]))
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            fail("%s:%d: unreadable line: %s" % (path, number, line[:120]))
    if mode is None or not ended:
        fail("%s is not a whole listing (no mode line or no end line)" % path)
    for key, exception in exceptions.items():
        paths = len(set(exception["paths"]))
        if exception["count"] != paths:
            fail("%s: %s line %d lists %d paths against its count of %s" % (path, key[0], key[1], paths, exception["count"]))
    return mode, exceptions, limits


def read_crossings(path):
    try:
        config = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("unreadable configuration %s: %s" % (path, error))
    crossings = config.get("crossing", [])
    if not crossings:
        fail("no [[crossing]] entry in %s" % path)
    return crossings


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def matches_register(instance, name):
    # synthesis appends the bit index and its cell suffix to the register name
    if not instance.startswith(name):
        return False
    rest = instance[len(name):]
    return rest == "" or rest[0] in "[$"


def crossing_of(start, mode, crossings):
    instance = instance_of(start)
    for index, crossing in enumerate(crossings):
        if "modes" in crossing and mode not in crossing["modes"]:
            continue
        if any(matches_register(instance, name) for name in crossing["from"]):
            return index
    return None


def is_test_pin(pin, patterns):
    return "/" not in pin and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)


def classify(mode, path, resets, test_pins, scan_data_pins, async_outputs, crossings):
    start, start_clock, end, end_clock = path
    if "/" not in start and start in resets:
        return "raw reset", crossing_of(start, mode, crossings)
    if "/" not in end and end in async_outputs:
        return "asynchronous output", None
    if is_test_pin(start, test_pins) or is_test_pin(end, test_pins):
        return "test pin", None
    if "/" in end and end.rsplit("/", 1)[1] in scan_data_pins:
        return "scan data", None
    if start_clock != "-" and end_clock != "-" and start_clock == end_clock:
        return "inside one clock", None
    if start_clock != "-" and end_clock != "-":
        index = crossing_of(start, mode, crossings)
        if index is not None:
            return "crossing", index
    return "outside", None


def pick_examples(endpoints):
    # registers first, and pins of different kinds where there are
    ordered = sorted(endpoints, key=lambda name: (name.startswith("_"), name))
    chosen = []
    for name in ordered:
        if len(chosen) == EXAMPLES:
            break
        if all(name.rsplit("/", 1)[-1] != other.rsplit("/", 1)[-1] for other in chosen):
            chosen.append(name)
    for name in ordered:
        if len(chosen) == EXAMPLES:
            break
        if name not in chosen:
            chosen.append(name)
    return chosen


def clock_text(clock):
    return "no clock" if clock == "-" else clock


def literal(text):
    return "``%s``" % text.replace("`", "'")


def list_table(title, header, rows, widths=None):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + (cell if cell else " "))
    return "\n".join(lines) + "\n"


def clock_span(paths, clock_of_endpoint):
    launch = sorted({path[1] for path in paths})
    capture = sorted({path[3] if path[3] != "-" else clock_of_endpoint.get(path[2], "-") for path in paths})
    return "%s to %s" % (clock_list(launch, "no clock"), clock_list(capture, "a port or unclocked pin"))


def clock_list(clocks, unclocked):
    names = [clock for clock in clocks if clock != "-"]
    if "-" in clocks:
        names.append(unclocked)
    return " and ".join([", ".join(names[:-1]), names[-1]]) if len(names) > 1 else names[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--listing", action="append", required=True, help="output of the listing session, one a mode")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[crossing]] entries")
    parser.add_argument("--raw-reset", action="append", default=[])
    parser.add_argument("--test-pin", action="append", default=[], help="port name or pattern")
    parser.add_argument("--scan-data-pin", action="append", default=[], help="scan-data input of the scan flops")
    parser.add_argument("--async-output", action="append", default=[],
                        help="output that the interface document gives no clock, read asynchronously outside")
    parser.add_argument("--report", help="report.json of a sign-off run, whose exception figures are compared")
    parser.add_argument("--table", help="reStructuredText file to write")
    parser.add_argument("--source", default="", help="what the listing was made from, for the table's note")
    parser.add_argument("--check", action="store_true", help="fail on a path outside the classes")
    arguments = parser.parse_args()

    if not arguments.raw_reset or not arguments.test_pin or not arguments.scan_data_pin:
        fail("the raw reset, the test pins and the scan-data pin must be given")
    crossings = read_crossings(arguments.config)

    exceptions = {}
    limits = []
    modes = []
    for path in arguments.listing:
        mode, found, cut = read_listing(path)
        if mode in modes:
            fail("mode %s is listed twice" % mode)
        modes.append(mode)
        exceptions.update(found)
        limits += cut

    clocks_of_mode = defaultdict(dict)
    for exception in exceptions.values():
        for path in exception["paths"]:
            if path[3] != "-":
                clocks_of_mode[exception["mode"]].setdefault(path[2], path[3])

    # each problem is (mode, line, endpoint, what was found)
    problems = []
    endpoint_total = 0
    crossing_endpoints = defaultdict(set)
    rows = []
    for key in sorted(exceptions, key=lambda key: (modes.index(key[0]), key[1])):
        exception = exceptions[key]
        mode = exception["mode"]
        clock_of_endpoint = clocks_of_mode[mode]
        command = exception["command"]
        paths = sorted(set(exception["paths"]))
        endpoints = sorted({path[2] for path in paths})
        endpoint_total += len(endpoints)
        classes = set()
        if command.startswith("set_case_analysis"):
            ports = re.findall(r"get_ports\s+\{?([^\]\}]+)", command)
            names = [name for text in ports for name in text.split()]
            if names and all(is_test_pin(name, arguments.test_pin) for name in names):
                classes.add("test pin")
            else:
                classes.add("outside")
                problems.append((mode, key[1], "", "holds a pin that is not a test pin"))
        elif not paths:
            problems.append((mode, key[1], "", "covers no path"))
        for path in paths:
            kind, index = classify(mode, path, arguments.raw_reset, arguments.test_pin, arguments.scan_data_pin,
                                   arguments.async_output,
                                   crossings)
            classes.add(kind)
            if index is not None:
                crossing_endpoints[(mode, index)].add(path[2])

            elif kind in ("outside", "inside one clock"):
                problems.append((mode, key[1], path[2], "%s, from %s (%s) to %s" % (
                    kind, path[0], clock_text(path[1]), clock_text(clock_of_endpoint.get(path[2], path[3])))))
        if command.startswith("set_case_analysis"):
            endpoint_text = "none, a constant"
            examples = ""
            clocks = ""
        else:
            endpoint_text = "{:,}".format(len(endpoints))
            examples = ", ".join(literal(name) for name in pick_examples(endpoints))
            clocks = clock_span(paths, clock_of_endpoint)
        rows.append([mode, str(key[1]), literal(command), clocks, endpoint_text, ", ".join(sorted(classes)),
                     examples, exception["reason"]])

    problems += limits
    for mode in modes:
        if not any(key[0] == mode for key in exceptions):
            problems.append((mode, 0, "", "the listing holds no exception"))

    summary_rows = []
    for mode in modes:
        keys = [key for key in exceptions if key[0] == mode]
        entries = sum(len({path[2] for path in exceptions[key]["paths"]}) for key in keys)
        distinct = len({path[2] for key in keys for path in exceptions[key]["paths"]})
        outside = len({(problem[1], problem[2]) for problem in problems if problem[0] == mode})
        summary_rows.append([mode, str(len(keys)), "{:,}".format(entries), "{:,}".format(distinct), str(outside)])

    crossing_rows = []
    for index, crossing in enumerate(crossings):
        for mode in modes:
            if "modes" in crossing and mode not in crossing["modes"]:
                continue
            found = crossing_endpoints.get((mode, index), set())
            if not found and mode != modes[0]:
                continue
            crossing_rows.append([mode, crossing.get("scheme", ""), ", ".join(literal(name) for name in crossing["from"]),
                                  "{:,}".format(len(found)),
                                  ", ".join(literal(name) for name in pick_examples(found))])

    comparison = None
    if arguments.report:
        try:
            report = json.load(open(arguments.report))
        except (OSError, ValueError) as error:
            fail("unreadable sign-off report %s: %s" % (arguments.report, error))
        figures = report.get("figures")
        if not isinstance(figures, dict) or "excepted_endpoints" not in figures or "exceptions" not in figures:
            fail("%s has no excepted_endpoints or exceptions figure" % arguments.report)
        comparison = (figures["exceptions"], figures["excepted_endpoints"], figures.get("timed_endpoints"))

    if arguments.table:
        with open(arguments.table, "w") as output:
            output.write(".. generated by scripts/exception_table.py%s; do not edit\n\n" % (
                " from " + arguments.source if arguments.source else ""))
            output.write(list_table("Exceptions by mode", ["Mode", "Line", "Exception", "Clocks", "Endpoints",
                                                           "Class", "Examples", "Reason in the constraints"],
                                    rows, [6, 4, 22, 10, 7, 8, 23, 20]))
            output.write("\n")
            output.write(list_table("Crossing endpoints by listed crossing",
                                    ["Mode", "Scheme", "Registers", "Endpoints", "Examples"], crossing_rows,
                                    [6, 10, 40, 8, 36]))
            output.write("\n")
            output.write(list_table("Totals", ["Mode", "Exceptions", "Endpoints, summed over exceptions",
                                               "Distinct endpoints", "Outside the classes"], summary_rows))
    total_exceptions = len(exceptions)
    if comparison:
        print("sign-off report: %s exceptions, %s excepted endpoints of %s timed; listing: %d exceptions, %d endpoints"
              % (comparison[0], comparison[1], comparison[2], total_exceptions, endpoint_total))
    by_exception = defaultdict(list)
    for problem in problems:
        by_exception[problem[:2]].append(problem)
    for key in sorted(by_exception):
        found = by_exception[key]
        command = exceptions[key]["command"] if key in exceptions else ""
        count = len({problem[2] for problem in found})
        print("outside  %s line %d: %d endpoint%s  %s" % (key[0], key[1], count, "" if count == 1 else "s", command))
        for problem in found[:PRINTED]:
            print("    %s  %s" % (problem[2] or "-", problem[3]))
        if len(found) > PRINTED:
            print("    and %d more" % (len(found) - PRINTED))
    outside = len({(problem[0], problem[1], problem[2]) for problem in problems})
    if problems and arguments.check:
        fail("%d excepted endpoints are outside the listed crossings, the raw reset, the test pins and the scan-data "
             "inputs" % outside)
    if problems:
        print("table written with %d excepted endpoints outside the classes" % outside)
    else:
        print("pass  %d exceptions in %d modes cover %d endpoints, each a listed crossing, the raw reset or a test pin"
              % (total_exceptions, len(modes), endpoint_total))


if __name__ == "__main__":
    main()
