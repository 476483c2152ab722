import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--name", required=True)
parser.add_argument("--status", type=int, required=True)
args = parser.parse_args()


def fail(message):
    print(f"equivalence check in {args.name}: exit {args.status}, {message}")
    sys.exit(1)


try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    fail(f"but no report ({error})")

wall = (report.get("resources") or {}).get("wall_s")
budget = (report.get("budgets") or {}).get("wall_s")
if not isinstance(wall, (int, float)) or wall < 0:
    fail(f"but no wall time in {args.report}")
if not isinstance(budget, (int, float)) or budget <= 0:
    fail(f"but no wall budget in {args.report}")
if report.get("exit_code") != args.status:
    fail(f"but the report gives exit {report.get('exit_code')}")

# outcome of the hints
hints = report.get("hints") or "none"
undecided = re.search(r"(\d+) compare points are not decided", hints)
if hints == "none":
    hints = "no hints"
elif "ladder: it served" in hints:
    hints = "the hints decided every point"
elif undecided:
    hints = f"the hints left {undecided.group(1)} points undecided"
else:
    hints = f"hints: {hints[:120]}"
print(f"equivalence check in {args.name}: exit {args.status}, wall {wall:.1f} s of budget {budget:.0f} s"
      f" ({100 * wall / budget:.1f}%), {hints}")
