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

# the hints line names every point they left open, so only its head is kept
hints = report.get("hints") or "none"
hints = re.sub(r"^data only\. With them: ", "", hints)
hints = re.sub(r"(not decided):.*", r"\1", hints)
print(f"equivalence check in {args.name}: exit {args.status}, wall {wall:.1f} s of budget {budget:.0f} s"
      f" ({100 * wall / budget:.1f}%), hints: {hints}")
