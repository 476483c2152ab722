#!/usr/bin/env python3
"""Net capacitance of the hand-off SPEF files against the sign-off run's, corner by corner."""

import argparse
import os
import re
import statistics
import sys

TOLERANCE = 0.005


def net_capacitance(path):
    if not os.path.isfile(path):
        print("FAIL  no SPEF %s" % path)
        sys.exit(1)
    names = {}
    totals = {}
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                totals[words[1]] = float(words[2])
            elif re.match(r"^\*\d+ \S+$", line):
                number, name = line.split()
                names[number] = name
    if unit is None:
        print("FAIL  no capacitance unit in %s" % path)
        sys.exit(1)
    return {names.get(key, key): value * unit for key, value in totals.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="parasitics folder of the sign-off run")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--corner", action="append", required=True)
    args = parser.parse_args()

    misses = 0
    for corner in args.corner:
        reference = net_capacitance(os.path.join(args.signoff, corner + ".spef"))
        view = net_capacitance(os.path.join(args.handoff, "dragonet_chip_%s.spef" % corner))
        common = [name for name in reference if name in view and reference[name] > 0]
        ratios = [view[name] / reference[name] for name in common]
        only = len(set(view) ^ set(reference))
        total = sum(view.values()) / sum(reference.values())
        print("%s: %d nets in both, %d in one only, capacitance ratio median %.4f, min %.4f, max %.4f, total %.4f"
              % (corner, len(common), only, statistics.median(ratios), min(ratios), max(ratios), total))
        if only or abs(total - 1) > TOLERANCE or max(abs(ratio - 1) for ratio in ratios) > TOLERANCE:
            misses += 1
    if misses:
        print("FAIL  %d corners differ from the sign-off parasitics by more than %.1f%%" % (misses, TOLERANCE * 100))
        return 1
    print("pass  every corner's SPEF equals the sign-off run's within %.1f%%" % (TOLERANCE * 100))
    return 0


if __name__ == "__main__":
    sys.exit(main())
