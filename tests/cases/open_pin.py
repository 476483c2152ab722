#!/usr/bin/env python3
"""Copy a netlist with one pin of one instance left unconnected."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
name = re.escape("\\" + args.instance) if re.search(r"[^\w]", args.instance) else re.escape(args.instance)
instance = re.search(r"^\s*\w+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S)
if instance is None:
    sys.exit("%s is not in %s" % (args.instance, args.netlist))
pin = re.compile(r"\." + re.escape(args.pin) + r"\(\s*(\\\S+ |[\w\[\]]+)\s*\)").search(text, instance.start(1),
                                                                                      instance.end(1))
if pin is None:
    sys.exit("%s has no connection on %s" % (args.instance, args.pin))
print("%s/%s: net %s taken off" % (args.instance, args.pin, pin.group(1).strip()))
text = text[:pin.start(1)] + text[pin.end(1):]
open(args.output, "w").write(text)
print("wrote %s" % args.output)
