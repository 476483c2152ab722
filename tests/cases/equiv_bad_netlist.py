import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The first two-input NAND of the core becomes a NOR with the same pins, so the netlist
# still reads and only its function changes.
match = re.search(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)(\s*\()", text, re.M)
if not match:
    sys.exit(f"no sg13g2_nand2_1 in {source}")
text = text[:match.start()] + match.group(1) + "sg13g2_nor2_1" + text[match.end(1) + len("sg13g2_nand2_1"):]
open(target, "w").write(text)
print(f"{match.group(3)}: sg13g2_nand2_1 changed to sg13g2_nor2_1 in {target}")
