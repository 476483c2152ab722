#!/usr/bin/env python3
"""Writes the interpolator and remixer test vectors and the model's expected outputs."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from back_end import Interpolator, Remixer  # noqa: E402

NTSC_NCO_STEP = 0x21F07C1F
PAL_NCO_STEP = 0x2A098ACB


def wrap16(value):
    return value & 0xFFFF


def random_segment(generator, count):
    samples = []
    for _ in range(count):
        samples.append({
            "i": generator.randint(-32768, 32767),
            "q": generator.randint(-32768, 32767),
            "tags": generator.randint(0, 255),
        })
    phases = [generator.randint(0, 1023) for _ in range(2 * count + 32)]
    return samples, phases


def tone_segment(generator, count, step, amplitude):
    # complex tones at 13.5 MS/s, a new frequency and phase every 150 samples,
    # with line tags every 858 samples and the NCO phase of a slightly detuned carrier
    samples = []
    frequency = 0.0
    start = 0.0
    for index in range(count):
        if index % 150 == 0:
            frequency = generator.uniform(-6.0, 6.0)
            start = generator.uniform(0.0, 2.0 * math.pi)
        angle = start + 2.0 * math.pi * frequency * index / 13.5
        position = index % 858
        tags = 0x80
        if position == 0:
            tags |= 0x01
        if position < 64:
            tags |= 0x02
        if (index // 858) % 4 == 1:
            tags |= 0x04
        if (index // 1716) % 2 == 1:
            tags |= 0x08
        samples.append({
            "i": int(round(amplitude * math.cos(angle))),
            "q": int(round(amplitude * math.sin(angle))),
            "tags": tags,
        })

    accumulator = generator.randint(0, (1 << 32) - 1)
    detuned = step + generator.randint(-4000, 4000)
    phases = []
    for _ in range(2 * count + 32):
        phases.append(accumulator >> 22)
        accumulator = (accumulator + detuned) & 0xFFFFFFFF
    return samples, phases


def expected(samples, phases, blank_level):
    interpolator = Interpolator()
    remixer = Remixer(blank_level=blank_level)
    for theta in phases:
        remixer.push_phase(theta)
    ip_samples = []
    rm_samples = []
    for sample in samples:
        for ip in interpolator.push(sample):
            ip_samples.append(ip)
            rm_samples.append(remixer.push(ip))
    return ip_samples, rm_samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    # random full scale, ntsc tones cut by a pipeline reset, pal tones from the first cycle after
    # that reset, and a quiet segment at full scale with a constant phase
    # the blanking level is 240 apart from the random segment (512) and the quiet one (1023)
    # the lead is the mixer sample count by which y[k] waits beyond 2 * k: 12 is the shortest wait
    # of the chip, 16 its usual longest, and 24 its longest with four samples waiting in the
    # canceller's input buffer
    segments = []
    samples, phases = random_segment(generator, 2000)
    segments.append((samples, phases, len(samples), 512, 12))
    samples, phases = tone_segment(generator, 2000, NTSC_NCO_STEP, 20000)
    segments.append((samples, phases, 1234, 240, 16))
    samples, phases = tone_segment(generator, 2000, PAL_NCO_STEP, 30000)
    segments.append((samples, phases, len(samples), 240, 24))
    constant = [{"i": 32767, "q": -32768, "tags": 0x0E}] * 100 + [{"i": -32768, "q": 32767, "tags": 0}] * 100
    segments.append((constant, [generator.randint(0, 1023)] * 432, len(constant), 1023, 12))

    with open(folder / "segments.txt", "w") as plan, \
            open(folder / "y.hex", "w") as y_file, \
            open(folder / "phase.hex", "w") as phase_file, \
            open(folder / "ip.hex", "w") as ip_file, \
            open(folder / "rm.hex", "w") as rm_file:
        for samples, phases, cut, blank_level, lead in segments:
            ip_samples, rm_samples = expected(samples, phases, blank_level)
            plan.write(f"{len(samples)} {len(phases)} {len(ip_samples)} {cut} {blank_level} {lead}\n")
            for sample in samples:
                y_file.write(f"{wrap16(sample['i']):04x} {wrap16(sample['q']):04x} {sample['tags']:02x}\n")
            for theta in phases:
                phase_file.write(f"{theta:03x}\n")
            for ip in ip_samples:
                ip_file.write(f"{wrap16(ip['i']):04x} {wrap16(ip['q']):04x} {ip['tags']:02x}\n")
            for rm in rm_samples:
                flags = rm["hs"] | (rm["vs"] << 1) | (rm["field"] << 2)
                rm_file.write(f"{rm['code']:03x} {flags:x}\n")
    print(f"wrote {len(segments)} segments to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
