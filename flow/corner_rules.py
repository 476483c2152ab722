#!/usr/bin/env python3
"""Copy of an extraction rules file with every capacitance scaled for one corner."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--capacitance", type=float, required=True, help="factor on coupling and ground capacitance")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # A table row is distance, coupling, fringe and resistance. The RESOVER tables hold
    # resistance alone, with a second distance in place of the coupling, so they stay as they are.
    scaled = 0
    table = None
    lines = []
    for line in open(args.rules):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            table = words[2]
        elif words[:1] == ["END"]:
            pass
        elif table not in (None, "RESOVER") and len(words) == 4 and re.fullmatch(r"[-\d.e+]+", words[0]):
            values = [float(word) for word in words]
            values[1] *= args.capacitance
            values[2] *= args.capacitance
            line = "%s %.6g %.6g %s\n" % (words[0], values[1], values[2], words[3])
            scaled += 1
        lines.append(line)
    if scaled == 0:
        print("no capacitance row found in %s" % args.rules)
        return 1
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print("%d rows of %s scaled by %.3f into %s" % (scaled, args.rules, args.capacitance, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
