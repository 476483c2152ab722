#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.lms import LmsEngine, ReferenceAverager, quarter_turn, wrap  # noqa: E402

LINE_NTSC = 858
LINE_PAL = 864
BURST_FIRST = 72
BURST_LAST = 105
DEFAULT_POLARITY = 0xA5
PAL_QUADRANTS = [0, 1, 3, 0, 2, 3, 1, 2]

CASES = {
    # NTSC, reception starting four fields into the polarity sequence
    "ntsc": dict(pal=False, fields=48, lines_per_field=6, phase=4, ref_s_offset=0,
                 echo_delay=3, echo_gain=0.25, win_a=9, win_b=600, fields_log2=4,
                 mu_burst=6, lock_loss=None, spi_noise=True, burst_lms=True,
                 carrier_from=1, carrier_loss=(), wave="tones", residual_limit=None),
    # PAL with quarter-turns and an echo beyond 512 samples reached through S
    "pal_far": dict(pal=True, fields=48, lines_per_field=6, phase=3, ref_s_offset=802,
                    echo_delay=810, echo_gain=0.3, win_a=40, win_b=806, fields_log2=4,
                    mu_burst=4, lock_loss=None, spi_noise=False, burst_lms=True,
                    carrier_from=0, carrier_loss=(), wave="tones", residual_limit=None),
    # short rounds; a loss of sync lock as the first solve starts, a loss of carrier lock and
    # both enables dropped during it; a second whole solve, and a loss of carrier lock at the
    # line start inside a capture that reaches into the next line
    "lock": dict(pal=True, fields=58, lines_per_field=6, phase=6, ref_s_offset=1016,
                 echo_delay=1020, echo_gain=0.2, win_a=1009, win_b=9, fields_log2=2,
                 mu_burst=0, lock_loss=7, spi_noise=True, burst_lms=True,
                 carrier_from=0, carrier_loss=(14, 53), wave="tones", residual_limit=None),
    # the near_ghost echo of the model cases (a composite copy at 0.3, delay 1) on a
    # noise-like waveform, burst LMS off, so that the taps come from the solve alone
    "near_ghost": dict(pal=False, fields=48, lines_per_field=6, phase=0, ref_s_offset=0,
                       echo_delay=1, echo_gain=complex(-0.028517, -0.298642), win_a=9,
                       win_b=600, fields_log2=4, mu_burst=6, lock_loss=None, spi_noise=True,
                       burst_lms=False, carrier_from=0, carrier_loss=(), wave="noise",
                       residual_limit=-30.0),
    # near_ghost with the round depth written to 1 field while the average is held, ahead of the
    # solve's first window close, so that the initial error leaves 18 bits and saturates
    "depth_change": dict(pal=False, fields=48, lines_per_field=6, phase=0, ref_s_offset=0,
                         echo_delay=1, echo_gain=complex(-0.028517, -0.298642), win_a=9,
                         win_b=600, fields_log2=4, mu_burst=6, lock_loss=None, spi_noise=True,
                         burst_lms=False, carrier_from=0, carrier_loss=(), wave="noise",
                         residual_limit=None, depth_change_slot=101100),
}

# reads of the average window fall in this part of a line, after the solve's sweeps of the
# line have ended, so that the model's value is the one in memory
AVERAGE_READ_FIRST = 450
AVERAGE_READ_LAST = 800
ONE = 1 << 23


class Writer:
    def __init__(self, path):
        self.file = open(path, "w")

    def line(self, *fields):
        self.file.write(" ".join(str(int(value)) if not isinstance(value, str) else value
                                 for value in fields) + "\n")


def wave_pattern(rng):
    samples = []
    for index in range(512):
        envelope = math.exp(-((index - 200) / 90.0) ** 2) + 0.6 * math.exp(-((index - 380) / 25.0) ** 2)
        value_i = int(1500 * envelope * math.cos(index * 0.37)) + rng.randint(-40, 40)
        value_q = int(1500 * envelope * math.sin(index * 0.29)) + rng.randint(-40, 40)
        samples.append((max(-2048, min(2047, value_i)), max(-2048, min(2047, value_q))))
    samples[511] = (2047, -2048)
    samples[0] = (-2048, 2047)
    return samples


def noise_pattern(rng):
    # neighbouring delays are nearly orthogonal on this waveform, so the solve can tell a
    # delay-1 echo from its neighbours
    samples = []
    for index in range(512):
        envelope = math.exp(-((index - 256) / 150.0) ** 2)
        value_i = round(700 * envelope * rng.gauss(0.0, 1.0))
        value_q = round(700 * envelope * rng.gauss(0.0, 1.0))
        samples.append((max(-2048, min(2047, value_i)), max(-2048, min(2047, value_q))))
    return samples


def residual_db(wave, delay, gain, taps, tap_delay):
    """Echo left on 16 Wv by the recursive canceller with the given taps."""
    clean = [16 * complex(i, q) for i, q in wave] + [0j] * 64
    received = [value + (gain * clean[index - delay] if index >= delay else 0)
                for index, value in enumerate(clean)]
    out = []
    for index, value in enumerate(received):
        for tap, coefficient in enumerate(taps):
            past = index - tap_delay(tap)
            if coefficient and past >= 0:
                value -= coefficient / ONE * out[past]
        out.append(value)
    error = sum(abs(o - c) ** 2 for o, c in zip(out, clean))
    return 10 * math.log10(max(error, 1e-30) / sum(abs(c) ** 2 for c in clean))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", type=int, default=16)
    parser.add_argument("--scale-taps", type=float, default=1.0,
                        help="scale the taken steps before the residual check (a bad input for it)")
    arguments = parser.parse_args()
    case = CASES[arguments.case]
    rng = random.Random(arguments.seed)

    line_length = LINE_PAL if case["pal"] else LINE_NTSC
    ref_w = 120
    config = {
        "pal": int(case["pal"]),
        "burst_lms_enable": int(case["burst_lms"]),
        "ref_lms_enable": 1,
        "burst_i": 9000,
        "burst_q": -14000 if case["pal"] else -6000,
        "mu_burst": case["mu_burst"],
        "win_a": case["win_a"],
        "win_b": case["win_b"],
        "ref_w": ref_w,
        "ref_s": ref_w + case["ref_s_offset"],
        "ref_polarity": DEFAULT_POLARITY,
        "avg_fields_log2": case["fields_log2"],
    }
    averager = ReferenceAverager(config)
    engine = LmsEngine(config, averager, taps=arguments.taps)
    out = Writer(arguments.output)
    for key, value in config.items():
        out.line("C", key, value)

    # stream of y samples with tags, built line by line
    wave = noise_pattern(rng) if case["wave"] == "noise" else wave_pattern(rng)
    ideal = []
    tags = []
    quadrants = []
    carrier = []
    warmup_lines = 2
    total_lines = warmup_lines + case["fields"] * case["lines_per_field"]
    for line in range(total_lines):
        field = (line - warmup_lines) // case["lines_per_field"]
        is_ref = line >= warmup_lines and (line - warmup_lines) % case["lines_per_field"] == 1
        locked = line >= warmup_lines
        if case["lock_loss"] is not None and field == case["lock_loss"] and (line - warmup_lines) % case["lines_per_field"] == 3:
            locked = False
        vswitch = 1 if not case["pal"] else line % 2
        if case["pal"]:
            quadrant = PAL_QUADRANTS[(field + case["phase"]) % 8]
        else:
            quadrant = 2 * ((field + case["phase"]) % 2)
        polarity = (DEFAULT_POLARITY >> ((field + case["phase"]) % 8)) & 1

        # the carrier lock, moved below to change a few samples before the line start
        carrier_locked = field >= case["carrier_from"]
        if field in case["carrier_loss"] \
                and (line - warmup_lines) % case["lines_per_field"] == 2:
            carrier_locked = False
        for position in range(line_length):
            value = (rng.randint(-600, 600), rng.randint(-600, 600))
            if BURST_FIRST <= position <= BURST_LAST:
                phasor_q = config["burst_q"] if vswitch else -config["burst_q"]
                value = (value[0] // 8 + config["burst_i"], value[1] // 8 + phasor_q)
            if is_ref and ref_w <= position < ref_w + 512:
                wave_i, wave_q = wave[position - ref_w]
                sign = 1 if polarity else -1
                turned = quarter_turn(sign * 16 * wave_i, sign * 16 * wave_q, -quadrant)
                value = (value[0] // 4 + turned[0], value[1] // 4 + turned[1])
            if rng.random() < 0.002:
                value = (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
            tag = (1 if position == 0 else 0) | (1 << 4 if BURST_FIRST <= position <= BURST_LAST else 0)
            tag |= (1 << 5 if is_ref else 0) | (vswitch << 6) | ((1 if locked else 0) << 7)
            tag |= (1 << 1 if position < 64 else 0) | ((field & 1) << 3)
            tag |= (1 << 2) if locked and line >= warmup_lines and (line - warmup_lines) % case["lines_per_field"] == 0 else 0
            ideal.append(value)
            tags.append(tag)
            quadrants.append(quadrant)
            carrier.append(carrier_locked)

    lead = 6
    carrier = carrier[lead:] + carrier[-1:] * lead

    # echo on the stream
    delay = case["echo_delay"]
    gain = complex(case["echo_gain"])
    samples = []
    for index, value in enumerate(ideal):
        echo = ideal[index - delay] if index >= delay else (0, 0)
        echo_i = gain.real * echo[0] - gain.imag * echo[1]
        echo_q = gain.real * echo[1] + gain.imag * echo[0]
        sample_i = wrap(max(-32768, min(32767, value[0] + int(echo_i))), 16)
        sample_q = wrap(max(-32768, min(32767, value[1] + int(echo_q))), 16)
        samples.append((sample_i, sample_q))

    # register-port program: waveform written during the unlocked warm-up lines
    spi_at = {}
    for index in range(512):
        packed = (wave[index][0] & 0xFFF) | ((wave[index][1] & 0xFFF) << 12)
        spi_at.setdefault(3 + 2 * index, []).append(("W", index, packed))
    for index in range(0, 512, 37):
        spi_at.setdefault(1100 + index, []).append(("R", index, None))

    history = [(0, 0)] * 8
    average_cursor = 0
    average_reads = 0
    taken = [0j] * arguments.taps
    changes = {}
    if arguments.case == "lock":
        # both enables dropped in the middle of an averaging round, between ref line captures
        field_slots = line_length * case["lines_per_field"]
        dropped = warmup_lines * line_length + 20 * field_slots + 3 * line_length
        changes[dropped] = [("ref_lms_enable", 0), ("burst_lms_enable", 0)]
        changes[dropped + 3000] = [("ref_lms_enable", 1)]
        changes[dropped + field_slots + 5] = [("burst_lms_enable", 1)]

    if case.get("depth_change_slot"):
        changes[case["depth_change_slot"]] = [("avg_fields_log2", 0)]

    for slot in range(len(samples) + 1):
        for key, value in changes.get(slot, []):
            config[key] = value
            out.line("C", key, value)
            engine.apply_config()
            averager.apply_config()

        # register-port accesses started in this slot
        for kind, address, data in spi_at.get(slot, []):
            if kind == "W":
                averager.wave_write(address, data)
                out.line("W", address, data)
            elif kind == "R":
                out.line("R", address, averager.wave_read(address))
        if case["spi_noise"] and rng.random() < 0.01:
            address = rng.randrange(512)
            out.line("R", address, averager.wave_read(address))

        # the held average and then the solve's error, read every second slot
        solving = averager.avg_ready or engine.ref_state != "idle"
        if solving and AVERAGE_READ_FIRST <= slot % line_length <= AVERAGE_READ_LAST and slot % 2 == 0:
            out.line("A", average_cursor, averager.avgmem_read(average_cursor))
            average_cursor = (average_cursor + 1) % 1024
            average_reads += 1

        # status as seen between the slot boundary and the output sample
        before = averager.status()

        # slot boundary before canceller input sample `slot`, then the output sample slot - 1
        position = 15
        if slot < len(samples):
            position = min(15, slot_position(slot, line_length))
        valid, tap, increment_i, increment_q = engine.update_for(position) if position <= 8 else (False, 0, 0, 0)
        if valid:
            engine.take(position)
            if position == 8:
                taken[tap] += complex(wrap(increment_i, 24), wrap(increment_q, 24))
        if slot >= 1:
            sample = samples[slot - 1]
            y = {"i": sample[0], "q": sample[1], "tags": tags[slot - 1]}
            near = {"i": [h[0] for h in history], "q": [h[1] for h in history]}
            engine.push_y(y, near)
            averager.push_y(y, quadrants[slot - 1], carrier[slot - 1])
            history = [sample] + history[:7]
            present, y_i, y_q, tag, quadrant = 1, sample[0], sample[1], tags[slot - 1], quadrants[slot - 1]
            carrier_locked = carrier[slot - 1]
        else:
            present, y_i, y_q, tag, quadrant, carrier_locked = 0, 0, 0, 0, 0, 0
        out.line("S", position, present, y_i & 0xFFFF, y_q & 0xFFFF, tag, quadrant,
                 int(valid), tap, increment_i & 0xFFFFFF, increment_q & 0xFFFFFF,
                 before["ref_aligned"], before["avg_field_count"], before["avg_ready"],
                 engine.event_ref_done, int(carrier_locked))

    out.line("E", engine.event_ref_done)
    print(f"{arguments.case}: {len(samples)} samples, {engine.event_ref_done} reference rounds done, "
          f"aligned {averager.ref_aligned}, {average_reads} average reads")

    # the testbench matches every take, so these taps are the RTL's as well
    if case["residual_limit"] is None:
        return 0
    taps = [value * arguments.scale_taps for value in taken]
    before = residual_db(wave, delay, gain, [0] * arguments.taps, engine.tap_delay)
    after = residual_db(wave, delay, gain, taps, engine.tap_delay)
    passed = engine.event_ref_done >= 1 and after <= case["residual_limit"]
    largest = max(range(arguments.taps), key=lambda tap: abs(taps[tap]))
    print(f"{'PASS' if passed else 'FAIL'} {arguments.case}: residual echo on 16 Wv {before:.1f} dB "
          f"before, {after:.1f} dB after {engine.event_ref_done} solve(s) (limit "
          f"{case['residual_limit']} dB); largest tap {engine.tap_delay(largest)} at "
          f"{taps[largest].real / ONE:+.4f}{taps[largest].imag / ONE:+.4f}j against "
          f"{gain.real:+.4f}{gain.imag:+.4f}j")
    return 0 if passed else 1


def slot_position(slot, line_length):
    return slot % line_length


if __name__ == "__main__":
    sys.exit(main())
