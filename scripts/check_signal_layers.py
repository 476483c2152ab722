import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

counts = {}
in_nets = False
for line in open(sys.argv[1]):
    if line.startswith("NETS "):
        in_nets = True
        continue
    if line.startswith("END NETS"):
        in_nets = False
        continue
    if in_nets:
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", line):
            counts[layer] = counts.get(layer, 0) + 1

if not counts:
    sys.exit("no routed signal segment found in the NETS section")

for layer, count in sorted(counts.items()):
    print(f"{layer:<10} {count:>9}")

above = sorted(layer for layer in counts if layer not in ALLOWED)
if above:
    sys.exit("signal routing above Metal5: " + ", ".join(above))
print("every signal segment lies on Metal1 to Metal5")
