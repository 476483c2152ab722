#!/usr/bin/env python3
"""Runs the chip model on clean test signals and prints when nco_locked sets for two gain pairs."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from dragonet import Dragonet  # noqa: E402
from video_source import SAMPLE_RATE, SourceConfig, VideoSource  # noqa: E402

FIELDS = 6
GAINS = ((2, 17), (4, 21))


def main():
    for standard in ("ntsc", "pal"):
        source = VideoSource(SourceConfig(standard=standard))
        codes = source.samples(FIELDS)
        line = source.standard.line_samples
        for kp_shift, ki_shift in GAINS:
            settings = {
                "pal": int(standard == "pal"),
                "nco_freq": round(source.subcarrier_hz / SAMPLE_RATE * 2**32) & 0xFFFFFFFF,
                "kp_shift": kp_shift,
                "ki_shift": ki_shift,
            }
            if standard == "pal":
                settings.update(burst_i=1267, burst_q=1267)
            chip = Dragonet(settings)
            first = None
            losses = 0
            previous = False
            for index, code in enumerate(codes):
                chip.push(code)
                locked = chip.nco.nco_locked
                if locked and first is None:
                    first = index // line
                if previous and not locked:
                    losses += 1
                previous = locked
            print(f"{standard} kp_shift {kp_shift} ki_shift {ki_shift}: first set at line {first}, "
                  f"{losses} losses, set at the end {int(previous)}, {len(codes) // line} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
