#!/usr/bin/env python3
"""Outline of the release, and core utilization of the scan-inserted netlist and the SRAMs under the
specification's routable ceiling."""

import argparse
import re
import sys

CEILING = 71.0
FROZEN_CORE = (391.680, 389.340, 1807.680, 1806.840)
FROZEN_DIE = (0.0, 0.0, 2200.0, 2200.0)
UNCOUNTED_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")
SCAN_MASTER = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_buf_")


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size and kind:
                macros[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    if not macros:
        fail("no MACRO with SIZE and CLASS in %s" % " ".join(paths))
    return macros


def read_area(path, key):
    for line in open(path):
        match = re.match(r"\s*export\s+%s\s*=\s*(.*)$" % key, line)
        if match:
            values = [float(value) for value in match.group(1).split()]
            if len(values) != 4 or values[2] <= values[0] or values[3] <= values[1]:
                fail("unreadable %s in %s: %s" % (key, path, line.strip()))
            return values
    fail("no %s in %s" % (key, path))


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        fail("module %s not found in %s" % (top, path))
    instances = {}
    keywords = {"wire", "input", "output", "inout", "assign", "reg", "module", "supply0", "supply1"}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                                   module.group(1), re.M):
        if master not in keywords:
            instances[name.lstrip("\\")] = master
    if not instances:
        fail("no cell instance in module %s of %s" % (top, path))
    return instances


def read_components(path):
    components = {}
    declared = None
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            declared = int(line.split()[1])
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            words = line.split()
            components[words[1].replace("\\", "")] = words[2]
    if declared is None:
        fail("no COMPONENTS section in %s" % path)
    if len(components) != declared:
        fail("%s declares %d components and lists %d" % (path, declared, len(components)))
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--floorplan", required=True, help="make fragment with CORE_AREA")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="dragonet_chip")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    core = read_area(args.floorplan, "CORE_AREA")
    die = read_area(args.floorplan, "DIE_AREA")
    netlist = read_netlist(args.netlist, args.top)
    components = read_components(args.def_file)

    unknown = sorted({master for master in components.values() if master not in macros})
    if unknown:
        fail("no LEF size for %s" % ", ".join(unknown[:5]))

    # The floorplan swaps every register for its scan twin and drops the synthesis buffers.
    # Later stages resize cells and add their own, so a netlist cell counts at its netlist size,
    # or at the scan master that the layout gives it.
    cell_area = 0.0
    cell_count = 0
    removed_area = 0.0
    removed_count = 0
    buffer_area = 0.0
    buffer_count = 0
    for name, master in netlist.items():
        if master not in macros:
            fail("no LEF size for %s (%s)" % (master, name))
        area, kind = macros[master]
        if kind != "CORE":
            continue
        placed = components.get(name)
        if placed is not None and SCAN_MASTER.match(placed):
            cell_area += macros[placed][0]
            cell_count += 1
        elif placed is not None:
            cell_area += area
            cell_count += 1
        elif BUFFER.match(master):
            buffer_area += area
            buffer_count += 1
        else:
            cell_area += area
            cell_count += 1
            removed_area += area
            removed_count += 1

    sram_area = 0.0
    sram_count = 0
    added_area = 0.0
    added_count = 0
    for name, master in components.items():
        area, kind = macros[master]
        if kind == "BLOCK":
            sram_area += area
            sram_count += 1
        elif kind == "CORE" and name not in netlist and not master.startswith(UNCOUNTED_PREFIXES):
            added_area += area
            added_count += 1
    if cell_count == 0 or sram_count == 0:
        fail("no netlist cell (%d) or SRAM (%d) in %s" % (cell_count, sram_count, args.def_file))

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + sram_area) / core_area
    print("core %.3f x %.3f um = %.0f um2 (CORE_AREA of %s)"
          % (core[2] - core[0], core[3] - core[1], core_area, args.floorplan))
    print("counted: %d cells of the synthesized netlist, %.0f um2, registers at their scan masters"
          % (cell_count, cell_area))
    print("counted: %d of them, %.0f um2, that a later stage removed" % (removed_count, removed_area))
    print("counted: %d SRAMs, %.0f um2" % (sram_count, sram_area))
    print("not counted: %d synthesis buffers dropped at the floorplan, %.0f um2 (%.2f%% with them)"
          % (buffer_count, buffer_area, 100.0 * (cell_area + sram_area + buffer_area) / core_area))
    print("not counted: %d cells that placement added, %.0f um2, and cell resizing after the floorplan"
          % (added_count, added_area))
    print("not counted: pads, bond pads, fill and decap cells")
    outline = all(abs(value - frozen) < 0.001 for value, frozen in zip(core + die, FROZEN_CORE + FROZEN_DIE))
    print("%s  outline: die %s, core %s, frozen die %s, core %s"
          % ("pass" if outline else "FAIL", " ".join("%.3f" % v for v in die),
             " ".join("%.3f" % v for v in core), " ".join("%.3f" % v for v in FROZEN_DIE),
             " ".join("%.3f" % v for v in FROZEN_CORE)))
    verdict = utilization <= CEILING
    print("%s  utilization %.2f%%, specification's ceiling %.0f%%"
          % ("pass" if verdict else "FAIL", utilization, CEILING))
    return 0 if verdict and outline else 1


if __name__ == "__main__":
    sys.exit(main())
