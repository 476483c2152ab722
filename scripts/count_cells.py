import re
import sys

NOT_LOGIC = re.compile(r"^sg13g2_(buf_|tiehi|tielo|IOPad|Corner|Filler)|^RM_IHPSG13_")

report = open(sys.argv[1]).read()
sections = re.findall(r"^=== (\S+) ===\n(.*?)(?=^===|\Z)", report, re.M | re.S)

rows = []
for module, body in sections:
    if module == "design hierarchy":
        continue
    logic = 0
    flops = 0
    for count, _area, cell in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", body, re.M):
        if NOT_LOGIC.match(cell):
            continue
        if cell == "cells" or not cell.startswith("sg13g2_"):
            continue
        logic += int(count)
        if cell.startswith(("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dll")):
            flops += int(count)
    rows.append((module, logic, flops))

if not rows:
    sys.exit("no module sections in the report")

print(f"{'unit':<20} {'logic cells':>12} {'registers':>10}")
for module, logic, flops in sorted(rows, key=lambda row: -row[1]):
    print(f"{module:<20} {logic:>12} {flops:>10}")
print(f"{'total':<20} {sum(row[1] for row in rows):>12} {sum(row[2] for row in rows):>10}")
