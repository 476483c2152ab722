#!/usr/bin/env python3
"""Copy a DEF with one fault: a component moved, given another master, removed or added, one pin's
net cut from every other pin on it, or one pin taken off its net."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--move", nargs=3, metavar=("COMPONENT", "DX", "DY"), help="shift in um")
parser.add_argument("--master", nargs=2, metavar=("COMPONENT", "MASTER"))
parser.add_argument("--remove", metavar="COMPONENT", help="removed with its net connections")
parser.add_argument("--add", nargs=4, metavar=("COMPONENT", "MASTER", "X", "Y"), help="placed N at x, y in um")
parser.add_argument("--cut", nargs=2, metavar=("COMPONENT", "PIN"), help="the net keeps only this pin")
parser.add_argument("--disconnect", nargs=2, metavar=("COMPONENT", "PIN"), help="the pin leaves its net")
parser.add_argument("--output", required=True)
args = parser.parse_args()
faults = (args.move, args.master, args.remove, args.add, args.cut, args.disconnect)
if sum(option is not None for option in faults) != 1:
    sys.exit("give exactly one of --move, --master, --remove, --add, --cut and --disconnect")

lines = open(args.def_path).read().split("\n")
units = int(next(line for line in lines if line.startswith("UNITS ")).split()[3])
start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = lines.index("END COMPONENTS", start)


def find(name):
    for index in range(start + 1, end):
        words = lines[index].split()
        if len(words) > 2 and words[1].replace("\\", "") == name:
            if not lines[index].rstrip().endswith(";"):
                sys.exit("component %s spans lines, which this script does not edit" % name)
            return index, words[1]
    sys.exit("no component %s in %s" % (name, args.def_path))


if args.move:
    index, _ = find(args.move[0])
    shift = (round(float(args.move[1]) * units), round(float(args.move[2]) * units))
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", lines[index])
    if place is None:
        sys.exit("component %s is not placed" % args.move[0])
    moved = "+ %s ( %d %d )" % (place.group(1), int(place.group(2)) + shift[0], int(place.group(3)) + shift[1])
    lines[index] = lines[index][:place.start()] + moved + lines[index][place.end():]
    print("%s moved from (%s, %s) by (%s, %s) um"
          % (args.move[0], place.group(2), place.group(3), args.move[1], args.move[2]))

if args.master:
    index, _ = find(args.master[0])
    words = lines[index].split(" ")
    position = words.index(lines[index].split()[2])
    print("%s changed from %s to %s" % (args.master[0], words[position], args.master[1]))
    words[position] = args.master[1]
    lines[index] = " ".join(words)

if args.remove:
    index, written = find(args.remove)
    del lines[index]
    lines[start] = "COMPONENTS %d ;" % (int(lines[start].split()[1]) - 1)
    connection = re.compile(r"\( %s \S+ \) ?" % re.escape(written))
    nets = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    count = 0
    for number in range(nets, len(lines)):
        lines[number], found = connection.subn("", lines[number])
        count += found
    print("%s removed with %d net connections" % (args.remove, count))

if args.add:
    name, master, x, y = args.add
    if any(len(lines[index].split()) > 2 and lines[index].split()[1].replace("\\", "") == name
           for index in range(start + 1, end)):
        sys.exit("component %s exists already" % name)
    lines.insert(end, "    - %s %s + PLACED ( %d %d ) N ;" % (name, master, round(float(x) * units),
                                                            round(float(y) * units)))
    lines[start] = "COMPONENTS %d ;" % (int(lines[start].split()[1]) + 1)
    print("%s (%s) added at (%s, %s) um" % (name, master, x, y))

if args.disconnect:
    _, written = find(args.disconnect[0])
    target = " ( %s %s )" % (written, args.disconnect[1])
    nets = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    found = [number for number in range(nets, len(lines)) if target in lines[number]]
    if len(found) != 1 or lines[found[0]].count(target) != 1:
        sys.exit("pin %s %s is on %d lines" % (args.disconnect[0], args.disconnect[1], len(found)))
    lines[found[0]] = lines[found[0]].replace(target, "")
    print("pin %s %s taken off its net" % tuple(args.disconnect))

if args.cut:
    _, written = find(args.cut[0])
    target = "( %s %s )" % (written, args.cut[1])
    nets = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    first = next((number for number in range(nets, len(lines)) if target in lines[number]), None)
    if first is None:
        sys.exit("pin %s %s is on no net" % tuple(args.cut))
    head = first
    while not lines[head].lstrip().startswith("- "):
        head -= 1
    last = head
    while "+" not in lines[last].split() and not lines[last].rstrip().endswith(";"):
        last += 1
    text = " ".join(lines[head:last + 1])
    split = text.index(" +") if " +" in text else text.rindex(" ;")
    pins = re.findall(r"\( \S+ \S+ \)", text[:split])
    name = text.split()[1]
    lines[head:last + 1] = ["    - %s %s%s" % (name, target, text[split:])]
    print("net %s keeps %s and loses %d other pins" % (name.replace("\\", ""), target, len(pins) - 1))

open(args.output, "w").write("\n".join(lines))
