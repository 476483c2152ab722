#!/usr/bin/env python3
"""Cell area of a placed or routed layout by unit, with where each unit's cells sit."""

import argparse
import re
import sys

from layout import ReadError, centre, clean, read_components, read_lef

# cells that belong to no unit of the core, grouped by their name or master
GROUPS = [
    ("spare cells", lambda name, master: name.startswith("spare_")),
    ("clock trees", lambda name, master: name.startswith(("clkbuf_", "clkload", "cts_"))),
    ("hold and repair buffers", lambda name, master: name.startswith(("hold", "rebuffer", "split", "wire", "max_cap",
                                                                       "max_length", "input", "output", "place"))),
    ("tie cells", lambda name, master: master.startswith("sg13g2_tie")),
]


def unit_of(name, master):
    match = re.match(r"(u_core\.u_[a-z_0-9]+)", name)
    if match:
        return match.group(1)
    for group, test in GROUPS:
        if test(name, master):
            return group
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        macros, _ = read_lef(args.lef)
        components, units_per_micron = read_components(args.def_path)
    except ReadError as error:
        sys.exit("unit_area: %s" % error)

    units = {}
    skipped = {"fill": 0, "pads and bond pads": 0, "SRAMs": 0}
    for name, item in components.items():
        if item.master not in macros:
            sys.exit("unit_area: no LEF for %s" % item.master)
        if item.location is None:
            sys.exit("unit_area: %s is not placed" % name)
        macro = macros[item.master]
        if item.master.startswith(("sg13g2_fill", "sg13g2_decap")):
            skipped["fill"] += 1
            continue
        if macro.kind in ("PAD", "COVER"):
            skipped["pads and bond pads"] += 1
            continue
        if macro.kind == "BLOCK":
            skipped["SRAMs"] += 1
            continue
        unit = unit_of(clean(name), item.master)
        entry = units.setdefault(unit, {"cells": 0, "area": 0.0, "xs": [], "ys": []})
        x, y = centre(item, macros, units_per_micron)
        entry["cells"] += 1
        entry["area"] += macro.size[0] * macro.size[1]
        entry["xs"].append(x)
        entry["ys"].append(y)
    parsed = len(components)

    total = sum(entry["area"] for entry in units.values())
    print("# cell area by unit, from %s (%d components read; fill %d, pads and bond pads %d, SRAMs %d left out)"
          % (args.def_path, parsed, skipped["fill"], skipped["pads and bond pads"], skipped["SRAMs"]))
    print("%-34s %8s %12s %7s %21s %21s" % ("unit", "cells", "area um2", "share", "x 10%..90% um", "y 10%..90% um"))
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["area"]):
        xs = sorted(entry["xs"])
        ys = sorted(entry["ys"])
        low, high = int(0.1 * (len(xs) - 1)), int(0.9 * (len(xs) - 1))
        print("%-34s %8d %12.0f %6.1f%% %10.0f..%-10.0f %10.0f..%-10.0f"
              % (unit, entry["cells"], entry["area"], 100 * entry["area"] / total,
                 xs[low], xs[high], ys[low], ys[high]))
    print("%-34s %8d %12.0f" % ("total", sum(entry["cells"] for entry in units.values()), total))


if __name__ == "__main__":
    main()
