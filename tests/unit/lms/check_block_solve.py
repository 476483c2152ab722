#!/usr/bin/env python3
"""Block solve of the reference model on an average built from a known echo, taps at zero."""
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.lms import LmsEngine, ReferenceAverager  # noqa: E402

ONE = 1 << 23
LOG2 = 3
CASES = (
    # delay, gain, capture offset S - W, window starts
    (1, complex(0.15, 0.26), 0, 9, 600),
    (3, complex(-0.2, 0.05), 0, 9, 600),
    (810, complex(0.3, -0.1), 802, 40, 808),
)


def waveform():
    # a noise-like waveform keeps the regressors of neighbouring delays nearly orthogonal, so
    # the solve must land on the echo's own tap
    rng = random.Random(1)
    samples = []
    for index in range(512):
        envelope = math.exp(-((index - 256) / 150.0) ** 2)
        samples.append((round(700 * envelope * rng.gauss(0.0, 1.0)),
                        round(700 * envelope * rng.gauss(0.0, 1.0))))
    return [(max(-2048, min(2047, i)), max(-2048, min(2047, q))) for i, q in samples]


def solve(delay, gain, offset, win_a, win_b):
    config = {"ref_lms_enable": 1, "avg_fields_log2": LOG2}
    averager = ReferenceAverager(config)
    wave = waveform()
    for index, (i, q) in enumerate(wave):
        averager.wave_write(index, ((q & 0xFFF) << 12) | (i & 0xFFF))
    engine = LmsEngine(config, averager, taps=16)
    engine.ref_config = {"ref_w": 0, "ref_s": offset, "log2": LOG2, "win_a": win_a,
                         "win_b": win_b}

    # average of 2**LOG2 fields of y = s + gain * s[n - delay]
    average = []
    for index in range(512):
        direct = complex(*averager.wave_sample(offset + index))
        echo = complex(*averager.wave_sample(offset + index - delay))
        y = 16 * (direct + gain * echo)
        average.append((round(y.real) << LOG2, round(y.imag) << LOG2))
    averager.average = average
    averager.avg_ready = True

    # one coordinate step per window close, each offered step taken at once
    engine._solve_start()
    engine.ref_state = "due"
    totals = [0j] * 16
    while engine.ref_state != "idle":
        engine._solve_step()
        if engine.ref_state == "offer":
            step = engine.update_for(8)
            totals[step[1]] += complex(step[2], step[3])
            engine.take(8)
    return engine, totals


def main():
    failures = 0
    for delay, gain, offset, win_a, win_b in CASES:
        engine, totals = solve(delay, gain, offset, win_a, win_b)
        totals = [value / ONE for value in totals]
        tap = [engine.tap_delay(k) for k in range(16)].index(delay)
        error = abs(totals[tap] - gain)
        others = max(abs(t) for k, t in enumerate(totals) if k != tap)
        passed = error < 0.01 and others < 0.01
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} delay {delay}: tap {totals[tap]:.4f} against "
              f"{gain:.4f}, largest other tap {others:.4f} (limit 0.01)")
    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
