#!/usr/bin/env python3
"""Copy a netlist with the scan inputs of two neighbours in one chain exchanged."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--position", type=int, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

names = {}
for line in open(args.report):
    fields = line.split()
    if len(fields) == 6 and int(fields[0]) == args.chain:
        names[int(fields[1])] = fields[5].replace("\\[", "[").replace("\\]", "]")
if args.position not in names or args.position + 1 not in names:
    sys.exit("chain %d has no positions %d and %d in %s"
             % (args.chain, args.position, args.position + 1, args.report))

# Register p then holds its own bit and p + 1 takes the bit of p - 1, so the chain is one
# register shorter than the report says.
text = open(args.netlist).read()
spans = []
nets = []
for name in (names[args.position], names[args.position + 1]):
    instance = re.search(r"^\s*sg13g2_sdfrbp\w*\s+" + re.escape("\\" + name) + r"\s*\((.*?)\);",
                         text, re.M | re.S)
    if instance is None:
        sys.exit("%s is not in %s" % (name, args.netlist))
    pin = re.compile(r"\.SCD\(\s*(\\\S+ |[\w\[\]]+)\s*\)").search(text, instance.start(1), instance.end(1))
    if pin is None:
        sys.exit("%s has no SCD connection" % name)
    spans.append(pin.span(1))
    nets.append(pin.group(1))
    print("chain %d register %s: SCD on %s" % (args.chain, name, pin.group(1).strip()))

# the later span first, so that the earlier one keeps its offsets
for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
    text = text[:start] + net + text[end:]
open(args.output, "w").write(text)
print("wrote %s with the SCD nets of positions %d and %d exchanged" % (args.output, args.position, args.position + 1))
