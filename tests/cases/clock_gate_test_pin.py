#!/usr/bin/env python3
"""Copy a netlist with the test pin (SCE) of one clock gate, or of every one, moved to the core
net of an input pad or to a named net."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--pad", help="input pad instance, such as pad_test_mode")
parser.add_argument("--net", help="net to take in place of a pad's core net, such as a tie cell's output")
parser.add_argument("--gate", help="gate instance; every gate when left out")
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
if (args.pad is None) == (args.net is None):
    sys.exit("give either --pad or --net")
pad = None if args.pad is None else re.search(r"^\s*sg13g2_IOPadIn\s+" + re.escape(args.pad) + r"\s*\(\s*\.p2c\(\s*(\\\S+ |[\w\[\]]+)\s*\)",
                text, re.M)
if args.pad is not None and pad is None:
    sys.exit("no input pad %s with a p2c net in %s" % (args.pad, args.netlist))
if args.net is not None:
    if not re.search(r"\.\w+\(\s*" + re.escape(args.net) + r"\s*\)", text):
        sys.exit("no connection to net %s in %s" % (args.net, args.netlist))
    net = args.net
else:
    net = pad.group(1)

gates = list(re.finditer(r"^\s*sg13g2_slgcp_1\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.M | re.S))
if args.gate is not None:
    gates = [gate for gate in gates if gate.group(1).strip().lstrip("\\") == args.gate]
if not gates:
    sys.exit("no clock gate %s in %s" % (args.gate or "", args.netlist))

spans = []
for gate in gates:
    pin = re.compile(r"\.SCE\(\s*(\\\S+ |[\w\[\]]+)\s*\)").search(text, gate.start(2), gate.end(2))
    if pin is None:
        sys.exit("%s has no SCE connection" % gate.group(1).strip())
    spans.append(pin.span(1))

for start, end in reversed(spans):
    text = text[:start] + net + text[end:]
open(args.output, "w").write(text)
print("wrote %s with SCE of %d clock gates on %s%s"
      % (args.output, len(spans), net.strip(), ", the core net of " + args.pad if args.pad else ""))
