"""Write a copy of a netlist in which one register's D pin is on a net of a new name."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--register", required=True, help="instance name without the escape")
parser.add_argument("--declare", action="store_true", help="declare the new net, which leaves D undriven")
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
header = re.compile(r"^\s*\w+\s+\\%s\s+\(" % re.escape(args.register), re.M)
start = header.search(text)
if start is None:
    sys.exit("no instance %s in %s" % (args.register, args.netlist))
end = text.index(";", start.end())
pin = re.compile(r"\.D\(\s*(\\\S+ |[\w\[\]]+)\s*\)")
match = pin.search(text, start.end(), end)
if match is None:
    sys.exit("instance %s has no D connection" % args.register)

net = "%s_renamed" % re.sub(r"\W", "_", match.group(1).strip().lstrip("\\"))
text = text[:match.start()] + ".D(%s)" % net + text[match.end():]
if args.declare:
    first_wire = re.search(r"^\s*wire ", text, re.M)
    text = text[:first_wire.start()] + "  wire %s;\n" % net + text[first_wire.start():]

with open(args.output, "w") as handle:
    handle.write(text)
print("D of %s moved from %s to %s%s" % (args.register, match.group(1).strip(), net, " (declared)" if args.declare else ""))
