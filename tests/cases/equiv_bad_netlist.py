import argparse
import re
import sys

swaps = {
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
}

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--at-box", action="store_true",
                    help="change a gate that drives a memory or pad input, not the first NAND")
args = parser.parse_args()

text = open(args.source).read()
instance = re.compile(r"^[ \t]*(\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")

# box inputs: memory pins other than read data, and the core side of output pads
box_nets = set()
for match in instance.finditer(text):
    cell = match.group(1)
    for pin, net in connection.findall(match.group(3)):
        memory_input = cell.startswith("RM_IHPSG13") and pin.startswith("A_") and pin != "A_DOUT"
        if memory_input or (cell.startswith("sg13g2_IOPadOut") and pin == "c2p"):
            box_nets.add(net.strip())

chosen = None
for match in instance.finditer(text):
    cell = match.group(1)
    if args.at_box:
        if cell not in swaps:
            continue
        outputs = [net.strip() for pin, net in connection.findall(match.group(3)) if pin in ("X", "Y")]
        if not outputs or outputs[0] not in box_nets:
            continue
    elif cell != "sg13g2_nand2_1":
        continue
    chosen = match
    break
if chosen is None:
    sys.exit(f"no gate to change in {args.source}")

# same pins, another function, so the netlist still reads
cell = chosen.group(1)
text = text[:chosen.start(1)] + swaps[cell] + text[chosen.end(1):]
open(args.target, "w").write(text)
print(f"{chosen.group(2)}: {cell} changed to {swaps[cell]} in {args.target}")
