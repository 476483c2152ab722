import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--gate", required=True, help="instance name of the clock_gate")
parser.add_argument("--term", required=True, help="term of the enable's OR to drop")
args = parser.parse_args()

text = open(args.source).read()
instance = re.compile(r"clock_gate\s+" + re.escape(args.gate) + r"\s*\((.*?)\);", re.S)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit(f"{len(found)} clock gates {args.gate} in {args.source}, one expected")
gate = found[0]

enable = re.search(r"\.enable\s*\((.*)\)\s*,", gate.group(1))
if not enable:
    sys.exit(f"no enable on {args.gate} in {args.source}")

# split the OR at its top level only
terms = []
depth = 0
start = 0
expression = enable.group(1)
for index, char in enumerate(expression):
    depth += {"(": 1, ")": -1}.get(char, 0)
    if depth == 0 and expression.startswith("||", index):
        terms.append(expression[start:index].strip())
        start = index + 2
terms.append(expression[start:].strip())
if terms.count(args.term) != 1 or len(terms) < 2:
    sys.exit(f"enable of {args.gate} is {expression.strip()}, with no single term {args.term} to drop")

terms.remove(args.term)
begin = gate.start(1) + enable.start(1)
end = gate.start(1) + enable.end(1)
text = text[:begin] + " || ".join(terms) + text[end:]
open(args.target, "w").write(text)
print(f"{args.gate}: enable {expression.strip()} changed to {' || '.join(terms)} in {args.target}")
