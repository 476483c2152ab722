#!/usr/bin/env python3
"""Copies an RTL file with one change of its text, for the mutant proofs and their bad inputs.

The text to replace must occur exactly once, so that a changed RTL file fails the copy instead
of giving a copy without the change.
"""

import argparse
import sys
from pathlib import Path

CHANGES = {
    # sign-off mutant 15: bit_count[0] stuck at 1 in the compare with LAST_TURNAROUND_BIT
    "spi_turnaround_15": (
        "if (bit_count == LAST_TURNAROUND_BIT) begin",
        "if ({bit_count[5:1], 1'b1} == LAST_TURNAROUND_BIT) begin",
    ),
    # bad input: bit_count[0] stuck at 0 there, so that no read answer is ever loaded
    "spi_turnaround_bad": (
        "if (bit_count == LAST_TURNAROUND_BIT) begin",
        "if ({bit_count[5:1], 1'b0} == LAST_TURNAROUND_BIT) begin",
    ),
    # sign-off mutant 107: !(|hist_pipe) stuck at 1 in hist_waiting
    "history_wait_107": (
        "assign hist_waiting = hist_req && !hist_ack && !(|hist_pipe);",
        "assign hist_waiting = hist_req && !hist_ack && 1'b1;",
    ),
    # bad input of the history proof: the next request may follow an acknowledge at once
    "history_gap_0": (
        "parameter int GAP = 8",
        "parameter int GAP = 0",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    old, new = CHANGES[args.change]
    text = Path(args.source).read_text()
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutant_copy: {count} places of the text of {args.change} in {args.source}, one expected")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text.replace(old, new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
