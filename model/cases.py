#!/usr/bin/env python3
"""Runs the model cases in tests/cases and prints PASS or FAIL with the figure of each."""

import argparse
import math
import sys
import tomllib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dragonet import CHIP_DELAY, Dragonet, derive_waveform  # noqa: E402
from video_source import BLANK, SAMPLE_RATE, Echo, SourceConfig, VideoSource  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"

ONE = 1 << 23
BAND_EDGE_MHZ = 5.5
TEST_LINES = ("bars", "pulse", "ramp")


def standard_settings(source):
    """Register fields that every case shares for its standard."""
    pal = source.standard.name == "pal"
    settings = {
        "pal": int(pal),
        "nco_freq": round(source.subcarrier_hz / SAMPLE_RATE * 2**32) & 0xFFFFFFFF,
        "kp_shift": 2,
        "ki_shift": 17,
        "ref_line": source.reference_line_number(),
        "ref_w": 160,
        "ref_s": 160,
        "avg_fields_log2": 3,
    }
    if pal:
        settings.update(burst_i=1267, burst_q=1267)
    else:
        settings.update(burst_i=1792, burst_q=0)
    return settings


def make_source(case, **changes):
    echoes = [Echo(e["delay"], complex(*e["gain"])) for e in case.get("echo", [])]
    config = SourceConfig(
        standard=case["standard"],
        first_field=case.get("first_field", 0),
        echoes=echoes,
        noise=case.get("noise", 0.0),
        seed=case.get("seed", 1),
    )
    for name, value in changes.items():
        setattr(config, name, value)
    return VideoSource(config)


def case_settings(case, source):
    settings = standard_settings(source)
    settings.update(case.get("registers", {}))
    return settings


def waveform_for(case, source, settings, cache):
    key = (source.standard.name, settings["ref_w"])
    if key not in cache:
        clean = make_source(case, echoes=[], noise=0.0, first_field=0)
        cache[key] = derive_waveform(clean, settings, fields=case.get("waveform_fields", 8))
    return cache[key]


def lowpass(signal, edge_mhz=BAND_EDGE_MHZ):
    spectrum = np.fft.rfft(signal)
    freq = np.fft.rfftfreq(len(signal), 1.0 / (SAMPLE_RATE / 1e6))
    spectrum[freq > edge_mhz] = 0.0
    return np.fft.irfft(spectrum, len(signal))


def test_segments(source, fields, last):
    """(start, stop) input samples of the active part of the test lines in the last fields."""
    std = source.standard
    segments = []
    for info in source.fields_info(fields)[-last:]:
        for entry, kind in enumerate(source.lines):
            if kind in TEST_LINES:
                start = info["entries"][entry]
                segments.append((start + std.active_start + 20, start + std.active_end - 20))
    return segments


def run_chip(source, settings, fields, waveform=None, taps=None, trace=False):
    chip = Dragonet(settings, waveform=waveform)
    if taps:
        for tap, value in taps.items():
            chip.write_tap(tap, value)
    if trace:
        chip.start_trace()
    codes = source.samples(fields)
    out, flags = chip.run(codes)
    return chip, codes, out, flags


def output_segments(out, segments):
    return [out[a + CHIP_DELAY:b + CHIP_DELAY].astype(float) for a, b in segments]


def energy_db(parts, references):
    error = sum(float(np.sum(lowpass(p) ** 2)) for p in parts)
    signal = sum(float(np.sum((r - BLANK) ** 2)) for r in references)
    if error == 0.0:
        return -math.inf
    return 10.0 * math.log10(error / signal)


def tap_text(value):
    return f"{value.real / ONE:+.4f}{value.imag / ONE:+.4f}j"


# case kinds


def echo_residual(case, cache):
    """Residual echo on the test lines with the LMS off (before) and after adaptation."""
    fields = case["fields"]
    last = case.get("measure_fields", 1)
    source = make_source(case)
    settings = case_settings(case, source)
    waveform = waveform_for(case, source, settings, cache)

    # same field contents as the last fields of the adapted run
    final = source.config.first_field + fields
    short = 4 + last
    start = final - short
    quiet = dict(settings, burst_lms_enable=0, ref_lms_enable=0)
    clean_source = make_source(case, echoes=[], noise=0.0, first_field=start)
    echo_source = make_source(case, first_field=start)
    _, _, clean_out, _ = run_chip(clean_source, quiet, short)
    _, _, before_out, _ = run_chip(echo_source, quiet, short)
    chip, _, after_out, _ = run_chip(source, settings, fields, waveform)

    clean_segments = test_segments(clean_source, short, last)
    after_segments = test_segments(source, fields, last)
    clean = output_segments(clean_out, clean_segments)
    before = output_segments(before_out, clean_segments)
    after = output_segments(after_out, after_segments)
    before_db = energy_db([b - c for b, c in zip(before, clean)], clean)
    after_db = energy_db([a - c for a, c in zip(after, clean)], clean)

    taps = chip.taps_value()
    expected = {}
    for echo in case.get("echo", []):
        expected[echo["delay"]] = complex(*echo["gain"])

    # the same echoes with their own gains written into the taps and the LMS off
    tap_of = {chip.canceller.delay_of(tap): tap for tap in range(chip.taps)}
    preset_text = "not every echo delay is a tap delay"
    if expected and all(delay in tap_of for delay in expected):
        preset = {}
        for delay, gain in expected.items():
            preset[tap_of[delay]] = complex(round(gain.real * ONE), round(gain.imag * ONE))
        _, _, preset_out, _ = run_chip(echo_source, quiet, short, taps=preset)
        preset = output_segments(preset_out, clean_segments)
        preset_db = energy_db([p - c for p, c in zip(preset, clean)], clean)
        preset_text = f"{preset_db:.1f} dB with the taps at the echo gains"
    shown = []
    for tap in range(chip.taps):
        delay = chip.canceller.delay_of(tap)
        if delay in expected or abs(taps[tap]) > 0.02 * ONE:
            shown.append(f"d{delay}={tap_text(taps[tap])}")
    limit = case["limits"]["residual_db"]
    passed = after_db <= limit
    figure = (f"residual {before_db:.1f} dB before, {after_db:.1f} dB after "
              f"(limit {limit} dB), rounds {chip.ref_done}")
    detail = "taps " + " ".join(shown) + f"; {preset_text}"
    return passed, figure, detail


def average_matches(case, cache):
    """The N-field average of the clean reference line against 16 Wv."""
    source = make_source(case)
    settings = case_settings(case, source)
    settings.update(ref_lms_enable=1, burst_lms_enable=0, freeze=1)
    waveform = waveform_for(case, source, settings, cache)
    chip, _, _, _ = run_chip(source, settings, case["fields"], waveform)
    if not chip.averages:
        return False, "no average completed", f"aligned {chip.averager.ref_aligned}"
    log2 = settings["avg_fields_log2"]
    average = np.array([complex(i >> log2, q >> log2) for i, q in chip.averages[0]])
    target = 16.0 * np.array([complex(i, q) for i, q in waveform])
    error = average - target
    error_db = 10.0 * math.log10(max(np.sum(np.abs(error) ** 2), 1e-30) / np.sum(np.abs(target) ** 2))
    worst = float(np.max(np.abs(error)))
    limit = case["limits"]["error_db"]
    passed = error_db <= limit
    figure = f"average error {error_db:.1f} dB (limit {limit} dB), worst {worst:.0f} in y units"
    detail = f"averages {len(chip.averages)}, aligned {chip.averager.ref_aligned}"
    return passed, figure, detail


def near_taps_idle(case, cache):
    """No echo, burst LMS on: near taps stay at zero and the output burst matches the input."""
    source = make_source(case)
    settings = case_settings(case, source)
    fields = case["fields"]
    chip, codes, out, _ = run_chip(source, settings, fields)
    near = chip.taps_value()[:8]
    worst = max(abs(c) for c in near) / ONE

    std = source.standard
    omega = 2.0 * math.pi * source.subcarrier_hz / SAMPLE_RATE
    errors = []
    for info in source.fields_info(fields)[-1:]:
        for start in info["entries"]:
            a = start + std.burst_start + 12
            b = a + 40
            n = np.arange(a, b)
            basis = np.stack([np.ones(len(n)), np.sin(omega * n), np.cos(omega * n)], 1)
            given, *_ = np.linalg.lstsq(basis, codes[a:b].astype(float), rcond=None)
            seen, *_ = np.linalg.lstsq(basis, out[a + CHIP_DELAY:b + CHIP_DELAY].astype(float),
                                       rcond=None)
            errors.append(abs(complex(*seen[1:]) - complex(*given[1:])) / abs(complex(*given[1:])))
    burst_error = max(errors)
    limits = case["limits"]
    passed = worst <= limits["near_tap"] and burst_error <= limits["burst_error"]
    figure = (f"largest near tap {worst:.4f} (limit {limits['near_tap']}), "
              f"output burst error {100 * burst_error:.1f}% (limit {100 * limits['burst_error']:.0f}%)")
    detail = "near taps " + " ".join(tap_text(c) for c in near)
    return passed, figure, detail


def zero_taps_transparent(case, cache):
    """All taps zero: the output equals the input delayed, within the filters' ripple."""
    source = make_source(case)
    settings = case_settings(case, source)
    settings.update(burst_lms_enable=0, ref_lms_enable=0)
    fields = case["fields"]
    chip, codes, out, _ = run_chip(source, settings, fields)
    segments = test_segments(source, fields, 1)
    given = [codes[a:b].astype(float) for a, b in segments]
    seen = output_segments(out, segments)
    error_db = energy_db([s - g for s, g in zip(seen, given)], given)
    rms = math.sqrt(sum(float(np.sum(lowpass(s - g) ** 2)) for s, g in zip(seen, given))
                    / sum(len(g) for g in given))

    # chroma gain over the bars
    std = source.standard
    omega = 2.0 * math.pi * source.subcarrier_hz / SAMPLE_RATE
    width = (std.active_end - std.active_start) / 8
    gains = []
    info = source.fields_info(fields)[-1]
    entry = source.lines.index("bars")
    for bar in range(1, 7):
        a = int(info["entries"][entry] + std.active_start + bar * width + 20)
        b = int(a + width - 40)
        n = np.arange(a, b)
        basis = np.stack([np.ones(len(n)), np.sin(omega * n), np.cos(omega * n)], 1)
        fit_in, *_ = np.linalg.lstsq(basis, codes[a:b].astype(float), rcond=None)
        fit_out, *_ = np.linalg.lstsq(basis, out[a + CHIP_DELAY:b + CHIP_DELAY].astype(float),
                                      rcond=None)
        gains.append(abs(complex(*fit_out[1:])) / abs(complex(*fit_in[1:])))
    limits = case["limits"]
    gain_low, gain_high = min(gains), max(gains)
    passed = (error_db <= limits["error_db"] and abs(gain_low - 1.0) <= limits["chroma_gain"]
              and abs(gain_high - 1.0) <= limits["chroma_gain"])
    figure = (f"in-band error {error_db:.1f} dB ({rms:.2f} codes rms, limit {limits['error_db']} dB), "
              f"chroma gain {gain_low:.4f} to {gain_high:.4f} (limit 1 +- {limits['chroma_gain']})")
    return passed, figure, f"latency {CHIP_DELAY} samples, band edge {BAND_EDGE_MHZ} MHz"


def loops_hold(case, cache):
    """Taps preset to the echo: the carrier loop and the burst LMS leave them in place."""
    source = make_source(case)
    settings = case_settings(case, source)
    fields = case["fields"]
    preset = {}
    for echo in case["echo"]:
        preset[int(echo["delay"]) - 1] = complex(*echo["gain"]) * ONE
    preset = {tap: complex(round(v.real), round(v.imag)) for tap, v in preset.items()}
    chip, _, _, _ = run_chip(source, settings, fields, taps=preset)
    taps = chip.taps_value()
    drift = max(abs(taps[tap] - value) for tap, value in preset.items()) / ONE
    others = max(abs(taps[tap]) for tap in range(8) if tap not in preset) / ONE
    phase = None
    if chip.nco_history:
        real, imaginary = chip.nco_history[-1]
        phase = math.degrees(math.atan2(imaginary, real))
    limits = case["limits"]
    passed = (drift <= limits["tap_drift"] and others <= limits["tap_drift"]
              and phase is not None and abs(phase) <= limits["phase_deg"])
    phase_text = "none" if phase is None else f"{phase:.2f} deg"
    figure = (f"tap drift {drift:.4f}, other near taps {others:.4f} (limit {limits['tap_drift']}), "
              f"burst phase error {phase_text} (limit {limits['phase_deg']} deg)")
    detail = "near taps " + " ".join(tap_text(c) for c in taps[:8])
    return passed, figure, detail


KINDS = {
    "echo_residual": echo_residual,
    "average_matches": average_matches,
    "near_taps_idle": near_taps_idle,
    "zero_taps_transparent": zero_taps_transparent,
    "loops_hold": loops_hold,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case files (default: every file in tests/cases)")
    args = parser.parse_args()
    paths = [Path(p) for p in args.cases] or sorted(CASE_DIR.glob("*.toml"))
    if not paths:
        print("FAIL no case files found")
        return 1
    cache = {}
    failures = 0
    for path in paths:
        with open(path, "rb") as handle:
            case = tomllib.load(handle)
        name = case.get("name", path.stem)
        kind = KINDS.get(case.get("kind"))
        if kind is None:
            print(f"FAIL {name}: unknown kind {case.get('kind')!r}")
            failures += 1
            continue
        try:
            passed, figure, detail = kind(case, cache)
        except Exception as error:  # a crash is a failure of the case, never a skip
            passed, figure, detail = False, f"error: {error!r}", ""
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
        if detail:
            print(f"     {detail}")
        sys.stdout.flush()
        failures += 0 if passed else 1
    print(f"{len(paths) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
