#!/usr/bin/env python3
"""Drop the reset assignment of one register from a copy of an RTL file."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("register")
parser.add_argument("output")
args = parser.parse_args()

lines = open(args.source).read().split("\n")
assignment = re.compile(r"^\s*%s\s*<=" % re.escape(args.register))
reset_branch = re.compile(r"^\s*if\s*\(\s*!\s*\w*rst_n\s*\)")

# the first assignment of the register inside a reset branch
branch_open = False
removed = None
for index, line in enumerate(lines):
    if reset_branch.match(line):
        branch_open = True
    elif re.match(r"^\s*end\b", line):
        branch_open = False
    elif branch_open and assignment.match(line):
        removed = index
        break

if removed is None:
    sys.exit("no reset assignment of %s in %s" % (args.register, args.source))
print("removed line %d of %s: %s" % (removed + 1, args.source, lines[removed].strip()))
del lines[removed]
open(args.output, "w").write("\n".join(lines))
