#!/usr/bin/env python3
"""Measures the model's gain from ADC code to output code with all canceller taps zero.

A real tone enters the mixer at a fixed NCO frequency, passes the decimator, the interpolator
and the remixer, and the output amplitude is fitted at the tone frequency. The check fails when
a tone between 0.5 and 5.5 MHz leaves with a gain outside 1 +- GAIN_LIMIT.
"""

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from back_end import Interpolator, Remixer  # noqa: E402
from front_end import Decimator, carrier_cos, carrier_sin  # noqa: E402

STANDARDS = {"ntsc": 0x21F07C1F, "pal": 0x2A098ACB}
# a 0.25 MHz grid over the band, and both subcarriers
FREQUENCIES_MHZ = tuple(sorted([0.5 + 0.25 * step for step in range(21)] + [3.58, 4.43]))
GAIN_LIMIT = 0.02
AMPLITUDE = 200
LENGTH = 6000
SETTLE = 200


def run_tone(step, frequency):
    decimator = Decimator()
    interpolator = Interpolator()
    # The output is centred on the same 512 that the mixer input is, because a tone and its
    # 13.5 MHz image around a blanking level of 240 reach below code 0 and clip.
    remixer = Remixer(blank_level=512)
    accumulator = 0
    output = []
    for index in range(LENGTH):
        code = 512 + int(round(AMPLITUDE * math.cos(2 * math.pi * frequency * index / 27.0)))
        theta = accumulator >> 22
        accumulator = (accumulator + step) & 0xFFFFFFFF
        remixer.push_phase(theta)
        offset = code - 512
        mixed = {
            "i": (offset * carrier_cos(theta) + 32) >> 6,
            "q": (-(offset * carrier_sin(theta)) + 32) >> 6,
            "tags": 0,
        }
        decimated = decimator.push(mixed)
        if decimated is None:
            continue
        for ip in interpolator.push(decimated):
            output.append(remixer.push(ip)["code"] - 512)

    # rm sample k carries input sample k - 15 (eight samples of pairing, seven of the hilbert delay)
    samples = np.array(output[SETTLE:], dtype=float)
    index = np.arange(SETTLE, SETTLE + len(samples)) - 15
    angle = 2 * math.pi * frequency * index / 27.0
    basis = np.stack([np.cos(angle), np.sin(angle), np.ones_like(angle)], 1)
    fit, *_ = np.linalg.lstsq(basis, samples, rcond=None)
    gain = math.hypot(fit[0], fit[1]) / AMPLITUDE
    phase = math.degrees(math.atan2(fit[1], fit[0]))
    residual = np.sqrt(np.mean((basis @ fit - samples) ** 2))
    return gain, phase, residual


def main():
    parser = argparse.ArgumentParser()
    parser.parse_args()
    failures = 0
    worst = {}
    print("standard  MHz    gain     phase(deg)  residual(codes)")
    for name, step in STANDARDS.items():
        for frequency in FREQUENCIES_MHZ:
            gain, phase, residual = run_tone(step, frequency)
            verdict = "ok" if abs(gain - 1.0) <= GAIN_LIMIT else "FAIL"
            if verdict != "ok":
                failures += 1
            if name not in worst or abs(gain - 1.0) > abs(worst[name][0] - 1.0):
                worst[name] = (gain, frequency)
            print(f"{name:8s}  {frequency:4.2f}  {gain:7.4f}  {phase:8.2f}  {residual:8.3f}  {verdict}")
    for name, (gain, frequency) in worst.items():
        print(f"worst {name} {gain:.4f} at {frequency:.2f} MHz")
    print(f"{len(STANDARDS) * len(FREQUENCIES_MHZ) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
