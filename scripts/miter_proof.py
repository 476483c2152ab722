#!/usr/bin/env python3
"""Proves a changed copy of a design equal to the design by a miter and a model checker.

Yosys reads both, builds a miter whose output rises where any output differs, turns every clock,
latch and asynchronous reset into logic of one global clock, and writes it as AIGER with every
register at zero. ABC's dprove then proves that the output never rises, or finds a trace to it.
Exit 0 is a proof, 1 a difference, 2 no answer within the time limit, and any other failure to
run is 3.
"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def script(top, golden, changed, aiger):
    lines = []
    for name, files in (("golden", golden), ("changed", changed)):
        lines += [
            f"read_slang --ignore-assertions --top {top} {' '.join(files)}",
            f"hierarchy -top {top}",
            "proc",
            "memory",
            "flatten",
            f"rename {top} {name}",
            f"design -stash {name}",
        ]
    lines += [
        "design -copy-from golden -as golden golden",
        "design -copy-from changed -as changed changed",
        "miter -equiv -flatten golden changed miter",
        "hierarchy -top miter",
        "clk2fflogic",
        "opt_clean",
        "setundef -zero -init",
        "techmap",
        "opt -fast",
        "aigmap",
        f"write_aiger -zinit {aiger}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    aiger = out / "miter.aig"
    (out / "miter.ys").write_text(script(args.top, args.golden, args.changed, aiger))
    start = time.time()
    built = subprocess.run(["yosys", "-q", "-l", str(out / "miter.log"), str(out / "miter.ys")],
                           capture_output=True, text=True)
    if built.returncode != 0 or not aiger.exists():
        print(f"miter proof: the miter was not built, see {out / 'miter.log'}")
        return 3

    # dprove merges the registers that signal correspondence proves equal, most of them pairs of
    # the two designs, and runs PDR on what is left.
    command = f"read_aiger {aiger}; print_stats; strash; dprove -T {args.seconds}"
    try:
        checked = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True,
                                 timeout=args.seconds + 60)
    except subprocess.TimeoutExpired:
        print(f"miter proof: no answer within {args.seconds} s")
        return 2
    (out / "prove.log").write_text(checked.stdout + checked.stderr)
    wall = time.time() - start
    stats = re.search(r"lat =\s*(\d+)\s+and =\s*(\d+)", checked.stdout)
    size = f"{stats.group(1)} registers, {stats.group(2)} AND gates" if stats else "size not read"
    if re.search(r"^Networks are equivalent", checked.stdout, re.M):
        print(f"miter proof: proved ({size}, {wall:.1f} s)")
        return 0
    if re.search(r"^Networks are not equivalent", checked.stdout, re.M | re.I):
        found = re.search(r"asserted in frame (\d+)", checked.stdout)
        step = f" at step {found.group(1)}" if found else ""
        print(f"miter proof: difference{step} ({size}, {wall:.1f} s)")
        return 1
    print(f"miter proof: no answer ({size}, {wall:.1f} s), see {out / 'prove.log'}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
