import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist with every SCE on the test_mode distribution")
parser.add_argument("--gate", required=True, help="clock gate instance whose SCE is moved")
parser.add_argument("--other", required=True, help="output: the gate's SCE on the Q net of the first register")
parser.add_argument("--inverted", required=True, help="output: the gate's SCE behind a new inverter of test_mode")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^[ \t]*(\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)


def find(name):
    for match in instance.finditer(text):
        if match.group(2).lstrip("\\") == name:
            return match
    sys.exit(f"scan_patch_bad: no instance {name}")


def with_sce(net):
    # an escaped name ends at white space
    if net.startswith("\\"):
        net += " "
    match = find(args.gate)
    body, count = re.subn(r"\.SCE\([^()]*\)", lambda found: f".SCE({net})", match.group(0))
    if count != 1:
        sys.exit(f"scan_patch_bad: {args.gate} has no SCE")
    return text[:match.start()] + body + text[match.end():]


gate_sce = re.search(r"\.SCE\(([^()]*)\)", find(args.gate).group(0)).group(1).strip()

register = None
for match in instance.finditer(text):
    if match.group(1).startswith("sg13g2_dfrbp"):
        register = re.search(r"\.Q\(([^()]*)\)", match.group(3)).group(1).strip()
        break
if register is None:
    sys.exit("scan_patch_bad: no register")
open(args.other, "w").write(with_sce(register))
print(f"scan_patch_bad: {args.other}: SCE of {args.gate} on {register}")

inverted = with_sce("scan_patch_bad_test_n")
end = inverted.rfind("endmodule")
inverted = (inverted[:end] + f" wire scan_patch_bad_test_n;\n"
            f" sg13g2_inv_1 scan_patch_bad_inverter (.A({gate_sce}),\n    .Y(scan_patch_bad_test_n));\n"
            + inverted[end:])
open(args.inverted, "w").write(inverted)
print(f"scan_patch_bad: {args.inverted}: SCE of {args.gate} behind an inverter of {gate_sce}")
