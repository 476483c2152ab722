#!/usr/bin/env python3
"""Copy a netlist with the test pin (SCE) of one clock gate, or of every one, moved to the core
net of an input pad."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--pad", required=True, help="input pad instance, such as pad_test_mode")
parser.add_argument("--gate", help="gate instance; every gate when left out")
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
pad = re.search(r"^\s*sg13g2_IOPadIn\s+" + re.escape(args.pad) + r"\s*\(\s*\.p2c\(\s*(\\\S+ |[\w\[\]]+)\s*\)",
                text, re.M)
if pad is None:
    sys.exit("no input pad %s with a p2c net in %s" % (args.pad, args.netlist))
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
print("wrote %s with SCE of %d clock gates on %s, the core net of %s"
      % (args.output, len(spans), net.strip(), args.pad))
