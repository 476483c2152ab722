#!/usr/bin/env python3
"""Writes the front end unit test vectors and expected outputs from the model into a folder."""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.normpath(os.path.join(HERE, "..", "..", "..", "model")))

from front_end import (CarrierNco, Decimator, SyncSeparator,  # noqa: E402
                       NTSC_NCO_FREQ, PAL_NCO_FREQ)

SYNC_TIP = 16
BLANKING = 240
WHITE = 800
BURST_AMPLITUDE = 112

STANDARDS = {
    'ntsc': {'line': 1716, 'subcarrier': 315e6 / 88, 'equalizing': 62, 'broad': 731,
             'burst_start': 143, 'burst_length': 68, 'vertical': (6, 6, 6)},
    'pal': {'line': 1728, 'subcarrier': 4433618.75, 'equalizing': 63, 'broad': 737,
            'burst_start': 151, 'burst_length': 61, 'vertical': (5, 5, 5)},
}


def half_lines(standard, lines_per_field, fields):
    # a frame of two short fields as half-line kinds; the first field's broad pulses
    # start at a line start, the second field's at a half line
    pre, broad, post = STANDARDS[standard]['vertical']
    vertical = ['eq'] * pre + ['broad'] * broad + ['eq'] * post
    normal = ['sync', 'video'] * lines_per_field
    if standard == 'ntsc':
        first = vertical + normal + ['sync']
        second = vertical + ['blank'] + normal
    else:
        first = vertical + normal
        second = vertical + ['blank'] + normal + ['sync']
    sequence = []
    for field in range(fields):
        sequence += first if field % 2 == 0 else second
    return sequence


def composite(standard, lines_per_field=12, fields=4, start=0, noise=0.0, seed=1,
              frequency_offset=0.0, burst_phase=0.0, vswitch_phase=0):
    parameters = STANDARDS[standard]
    half = parameters['line'] // 2
    omega = 2 * math.pi * (parameters['subcarrier'] + frequency_offset) / 27e6
    generator = random.Random(seed)
    codes = []
    for kind in half_lines(standard, lines_per_field, fields):
        base = len(codes)
        line_index = base // parameters['line']
        for offset in range(half):
            time = base + offset
            value = BLANKING
            if kind == 'eq' and offset < parameters['equalizing']:
                value = SYNC_TIP
            elif kind == 'broad' and offset < parameters['broad']:
                value = SYNC_TIP
            elif kind == 'sync':
                if offset < 127:
                    value = SYNC_TIP
                elif parameters['burst_start'] <= offset < parameters['burst_start'] + parameters['burst_length']:
                    if standard == 'pal':
                        swing = 135.0 if (line_index + vswitch_phase) % 2 else 225.0
                    else:
                        swing = 180.0
                    phase = omega * time + math.radians(swing + burst_phase)
                    value = BLANKING + BURST_AMPLITUDE * math.sin(phase)
                elif offset >= 290:
                    value = luma_and_chroma(offset, parameters['line'], omega, time)
            elif kind == 'video' and offset < half - 40:
                value = luma_and_chroma(offset + half, parameters['line'], omega, time)
            if noise:
                value += generator.gauss(0.0, noise)
            codes.append(max(0, min(1023, int(math.floor(value + 0.5)))))
    return codes[start:]


def jitter(codes, line, pattern):
    # move each following sync edge by the pattern's samples, as a drifting line rate would
    result = []
    for index in range(0, len(codes), line):
        chunk = codes[index:index + line]
        step = pattern[(index // line) % len(pattern)]
        if step > 0:
            chunk = chunk[:1000] + [chunk[1000]] * step + chunk[1000:]
        elif step < 0:
            chunk = chunk[:1000] + chunk[1000 - step:]
        result += chunk
    return result


def dropout(codes, start, length, level=BLANKING):
    return codes[:start] + [level] * length + codes[start + length:]


def luma_and_chroma(position, length, omega, time):
    luma = BLANKING + (WHITE - BLANKING) * (position - 290) / (length - 330)
    chroma = 0.0
    if length // 2 <= position < length // 2 + 300:
        chroma = 90.0 * math.sin(omega * time + 1.0)
    return luma + chroma


def run_chain(codes, pal, threshold=128, ref_line=8, nco=None):
    separator = SyncSeparator(pal=pal, threshold=threshold, ref_line=ref_line)
    carrier = CarrierNco(pal=pal, **(nco or {}))
    decimator = Decimator()
    ss_lines, mx_lines, dc_lines = [], [], []
    for code in codes:
        ss = separator.push(code)
        ss_lines.append("%03x %02x %x %x %x" % (ss['code'], ss['tags'], ss['clamp'],
                                                int(separator.locked), int(separator.event_lock_lost)))
        mx = carrier.push(ss)
        mx_lines.append("%04x %04x %02x %03x %x %x" % (mx['i'] & 0xFFFF, mx['q'] & 0xFFFF, mx['tags'],
                                                       mx['phase'], int(carrier.nco_locked),
                                                       carrier.ref_quadrant))
        dc = decimator.push(mx)
        if dc is not None:
            dc_lines.append("%04x %04x %02x" % (dc['i'] & 0xFFFF, dc['q'] & 0xFFFF, dc['tags']))
            # zero taps: the canceller output equals its input
            carrier.push_y(dc)
    summary = {'locked': separator.locked, 'nco_locked': carrier.nco_locked,
               'freq_adj': carrier.freq_adj, 'flip': carrier.flip}
    return ss_lines, mx_lines, dc_lines, summary


def write(folder, name, suffix, lines):
    with open(os.path.join(folder, "%s.%s" % (name, suffix)), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def chain_case(folder, name, codes, pal, seed, threshold=128, ref_line=8, nco=None):
    nco = dict(nco or {})
    settings = {'nco_freq': PAL_NCO_FREQ if pal else NTSC_NCO_FREQ, 'kp_shift': 1, 'ki_shift': 22,
                'burst_i': 1267 if pal else 1792, 'burst_q': 1267 if pal else 0, 'nco_enable': True,
                'blank_level': BLANKING}
    settings.update(nco)
    ss_lines, mx_lines, dc_lines, summary = run_chain(codes, pal, threshold, ref_line, settings)
    write(folder, name, "in", ["%03x" % code for code in codes])
    write(folder, name, "ss", ss_lines)
    write(folder, name, "mx", mx_lines)
    write(folder, name, "dc", dc_lines)
    arguments = ["+pal=%d" % int(pal), "+threshold=%d" % threshold, "+ref_line=%d" % ref_line,
                 "+nco_freq=%d" % settings['nco_freq'], "+kp=%d" % settings['kp_shift'],
                 "+ki=%d" % settings['ki_shift'], "+burst_i=%d" % (settings['burst_i'] & 0xFFFF),
                 "+burst_q=%d" % (settings['burst_q'] & 0xFFFF),
                 "+nco_enable=%d" % int(settings['nco_enable']), "+blank=%d" % settings['blank_level'],
                 "+seed=%d" % seed]
    write(folder, name, "args", [" ".join(arguments)])
    print("%-14s %7d samples, sync locked %d, carrier locked %d, freq_adj %d, flip %d" % (
        name, len(codes), summary['locked'], summary['nco_locked'], summary['freq_adj'], summary['flip']))


def decimator_case(folder, name, seed, count=6000):
    generator = random.Random(seed)
    decimator = Decimator()
    inputs, outputs = [], []
    next_line_start = 3
    for index in range(count):
        tags = generator.randrange(256) & 0xFE
        if index == next_line_start:
            tags |= 1
            next_line_start += generator.choice([1, 2, 3, 5, 8, 31, 64, 255])
        if generator.random() < 0.2:
            value_i = generator.choice([32767, -32768, 32000, -32000])
            value_q = generator.choice([32767, -32768, 32000, -32000])
        else:
            value_i = generator.randrange(-32768, 32768)
            value_q = generator.randrange(-32768, 32768)
        inputs.append("%04x %04x %02x" % (value_i & 0xFFFF, value_q & 0xFFFF, tags))
        out = decimator.push({'i': value_i, 'q': value_q, 'tags': tags})
        if out is not None:
            outputs.append("%04x %04x %02x" % (out['i'] & 0xFFFF, out['q'] & 0xFFFF, out['tags']))
    write(folder, name, "dcin", inputs)
    write(folder, name, "dc", outputs)
    write(folder, name, "args", ["+seed=%d" % seed])
    print("%-14s %7d samples, %d outputs" % (name, count, len(outputs)))


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    chain_case(folder, "ntsc", composite('ntsc', lines_per_field=12, fields=6, start=500, noise=1.5, seed=3,
                                         burst_phase=40.0), False, 11)
    chain_case(folder, "pal", composite('pal', lines_per_field=14, fields=6, start=1000, noise=1.5, seed=4,
                                        burst_phase=-30.0, vswitch_phase=1), True, 12)
    chain_case(folder, "pal_flip", composite('pal', lines_per_field=10, fields=4, start=1000, burst_phase=-30.0,
                                             vswitch_phase=1), True, 18)
    chain_case(folder, "ntsc_offset", composite('ntsc', lines_per_field=16, fields=4, start=37, noise=0.0,
                                                frequency_offset=300.0), False, 13,
               nco={'kp_shift': 1, 'ki_shift': 18})
    chain_case(folder, "ntsc_open", composite('ntsc', lines_per_field=10, fields=4, start=901, noise=1.0, seed=5),
               False, 14, ref_line=12, nco={'nco_enable': False})
    chain_case(folder, "ntsc_jitter", jitter(composite('ntsc', lines_per_field=12, fields=4, start=200), 1716,
                                             [0, 1, 1, -2, 0, 2, -1, -1, 0, 3, -3, 1]), False, 19)
    chain_case(folder, "pal_dropout", dropout(composite('pal', lines_per_field=16, fields=6, start=300, noise=1.0,
                                                        seed=9), 60000, 9000), True, 20)
    generator = random.Random(7)
    chain_case(folder, "random", [generator.randrange(1024) for _ in range(40000)], False, 15,
               nco={'blank_level': 0})
    chain_case(folder, "random_pal", [generator.choice([16, 240, 500, generator.randrange(1024)])
                                      for _ in range(40000)], True, 16, threshold=300,
               nco={'blank_level': 1023})
    decimator_case(folder, "decimator", 17)


if __name__ == "__main__":
    main()
