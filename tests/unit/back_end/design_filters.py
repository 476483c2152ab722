#!/usr/bin/env python3
"""Designs the back end's interpolation halfband and Hilbert transformer.

Writes filter_coefficients.txt beside this script and, with --check, fails when the
constants in model/back_end.py differ from the design. --images prints, for the model's
constants, the gains of the two images, the Hilbert gain and the predicted output gain.
"""

import argparse
import itertools
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import front_end  # noqa: E402

SAMPLE_RATE_MHZ = 27.0
SCALE = 1 << 15

HALFBAND_TAPS = 15
HALFBAND_PASS_EDGE_MHZ = 4.5
HALFBAND_STOP_EDGE_MHZ = SAMPLE_RATE_MHZ / 2 - HALFBAND_PASS_EDGE_MHZ

HILBERT_TAPS = 15
# the remixer multiplies by h_k / 4
HILBERT_STEP = 4

VIDEO_BAND_MHZ = 5.5
CHROMA_HALF_WIDTH_MHZ = 0.5
CHROMA_WEIGHT = 1.5
SUBCARRIERS_MHZ = {
    "ntsc": front_end.NTSC_NCO_FREQ / 2**32 * SAMPLE_RATE_MHZ,
    "pal": front_end.PAL_NCO_FREQ / 2**32 * SAMPLE_RATE_MHZ,
}
OUTPUT_LIMIT = 0.02


def minimax(basis, target, iterations=4000):
    # lawson's iteratively reweighted least squares converges to the chebyshev fit
    weight = np.full(len(target), 1.0 / len(target))
    for _ in range(iterations):
        root = np.sqrt(weight)
        solution, *_ = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)
        error = np.abs(basis @ solution - target)
        weight = weight * error
        weight /= weight.sum()
    return solution


def omega_of(frequency):
    return 2 * np.pi * np.asarray(frequency, dtype=float) / SAMPLE_RATE_MHZ


def decimator_response(frequency):
    omega = omega_of(frequency)
    response = np.full_like(omega, front_end.HALFBAND_CENTRE / SCALE)
    for index, value in enumerate(front_end.HALFBAND_TAPS):
        response += 2.0 * value / SCALE * np.cos(omega * (2 * index + 1))
    return response


def halfband_response(coefficients, frequency):
    # gain-2 halfband: centre tap 1.0, outer taps at odd offsets 2i-1
    omega = omega_of(frequency)
    response = np.ones_like(omega)
    for index, value in enumerate(coefficients):
        response += 2.0 * value / SCALE * np.cos(omega * (2 * index + 1))
    return response


def hilbert_response(coefficients, frequency):
    omega = omega_of(frequency)
    response = np.zeros_like(omega)
    for index, value in enumerate(coefficients):
        response += 2.0 * value / SCALE * np.sin(omega * (2 * index + 1))
    return response


def image_gains(halfband, frequency, subcarrier):
    # a video tone at f reaches baseband as f - fsc and -(f + fsc), each through both halfbands
    frequency = np.asarray(frequency, dtype=float)
    positive = np.abs(frequency - subcarrier)
    negative = frequency + subcarrier
    first = decimator_response(positive) * halfband_response(halfband, positive) / 2
    second = decimator_response(negative) * halfband_response(halfband, negative) / 2
    return first, second


def output_gain(halfband, hilbert, frequency, subcarrier):
    first, second = image_gains(halfband, frequency, subcarrier)
    return (first + second) / 2 + hilbert_response(hilbert, frequency) * (first - second) / 2


def design_halfband():
    count = (HALFBAND_TAPS + 1) // 4
    frequency = np.linspace(0.0, HALFBAND_PASS_EDGE_MHZ, 3001)
    omega = omega_of(frequency)

    # the first outer tap is eliminated so that the dc gain stays exactly 2
    basis = np.stack(
        [2 * (np.cos(omega * (2 * i + 1)) - np.cos(omega)) for i in range(1, count)], 1
    )
    rest = minimax(basis, 1.0 - np.cos(omega))
    base = np.round(rest * SCALE).astype(int)

    best = None
    for step in itertools.product(range(-2, 3), repeat=count - 1):
        candidate = np.concatenate([[0], base + np.array(step)])
        candidate[0] = SCALE // 2 - candidate[1:].sum()
        ripple = np.max(np.abs(halfband_response(candidate, frequency) - 2.0)) / 2.0
        if best is None or ripple < best[0]:
            best = (ripple, candidate)
    return best


def design_hilbert(halfband):
    # The fit is to the output gain of both standards, not to a unit Hilbert gain, because the
    # Hilbert gain matters only as far as the two images of a tone differ.
    count = (HILBERT_TAPS + 1) // 4
    frequency = np.linspace(0.0, VIDEO_BAND_MHZ, 1101)
    omega = omega_of(frequency)
    sines = np.stack([2 * np.sin(omega * (2 * i + 1)) / SCALE for i in range(count)], 1)

    # Each standard's own chroma band counts 1.5 times. With equal weights the NTSC bars lost
    # 1.8% of their chroma, against 1.3% here, for 0.08% more at the worst frequency.
    basis = []
    target = []
    weights = []
    for subcarrier in SUBCARRIERS_MHZ.values():
        first, second = image_gains(halfband, frequency, subcarrier)
        weight = np.where(np.abs(frequency - subcarrier) <= CHROMA_HALF_WIDTH_MHZ, CHROMA_WEIGHT, 1.0)
        basis.append(sines * (weight * (first - second) / 2)[:, None])
        target.append(weight * (1.0 - (first + second) / 2))
        weights.append(weight)
    weights = np.concatenate(weights)
    ideal = minimax(np.concatenate(basis), np.concatenate(target))
    base = (np.round(ideal / HILBERT_STEP) * HILBERT_STEP).astype(int)

    best = None
    for step in itertools.product(range(-3, 4), repeat=count):
        candidate = base + HILBERT_STEP * np.array(step)
        gains = [output_gain(halfband, candidate, frequency, fsc) for fsc in SUBCARRIERS_MHZ.values()]
        error = np.max(np.abs(np.concatenate(gains) - 1.0) * weights)
        if best is None or error < best[0]:
            best = (error, candidate)
    return best


def stopband_attenuation(coefficients):
    frequency = np.linspace(HALFBAND_STOP_EDGE_MHZ, SAMPLE_RATE_MHZ / 2, 3001)
    return -20 * np.log10(np.max(np.abs(halfband_response(coefficients, frequency))) / 2.0)


def print_images():
    import back_end

    halfband = np.array(back_end.HALFBAND_COEFFICIENTS)
    hilbert = np.array(back_end.HILBERT_COEFFICIENTS)
    print("standard  MHz   G1      G2      Hg      predicted")
    for name, subcarrier in SUBCARRIERS_MHZ.items():
        frequency = np.arange(0.0, VIDEO_BAND_MHZ + 0.01, 0.25)
        first, second = image_gains(halfband, frequency, subcarrier)
        hilbert_gain = hilbert_response(hilbert, frequency)
        gain = output_gain(halfband, hilbert, frequency, subcarrier)
        for row in zip(frequency, first, second, hilbert_gain, gain):
            print(f"{name:8s}  {row[0]:4.2f}  " + "  ".join(f"{value:.4f}" for value in row[1:]))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--images", action="store_true")
    arguments = parser.parse_args()
    if arguments.images:
        return print_images()

    halfband_ripple, halfband = design_halfband()
    _, hilbert = design_hilbert(halfband)
    attenuation = stopband_attenuation(halfband)
    fine = np.linspace(0.0, VIDEO_BAND_MHZ, 5501)

    lines = [
        "# generated by design_filters.py, do not edit",
        f"# interpolation halfband, {HALFBAND_TAPS} taps, gain 2, scale 2**15",
        f"# passband 0 to {HALFBAND_PASS_EDGE_MHZ} MHz ripple +-{100 * halfband_ripple:.3f} %",
        f"# stopband from {HALFBAND_STOP_EDGE_MHZ} MHz {attenuation:.1f} dB",
        "halfband " + " ".join(str(int(value)) for value in halfband),
        f"# hilbert transformer, {HILBERT_TAPS} taps, odd offsets 1 3 5 7, scale 2**15",
        f"# fitted to the output gain of both standards from 0 to {VIDEO_BAND_MHZ} MHz,",
        f"# chroma band +-{CHROMA_HALF_WIDTH_MHZ} MHz weighted {CHROMA_WEIGHT}",
        "hilbert " + " ".join(str(int(value)) for value in hilbert),
        "# output gain with zero taps, predicted",
    ]
    output_error = 0.0
    for name, subcarrier in SUBCARRIERS_MHZ.items():
        gain = output_gain(halfband, hilbert, fine, subcarrier)
        chroma = output_gain(halfband, hilbert, [subcarrier], subcarrier)[0]
        output_error = max(output_error, np.max(np.abs(gain - 1.0)))
        lines.append(
            f"# {name} {np.min(gain):.4f} to {np.max(gain):.4f}, {gain[0]:.4f} at dc, {chroma:.4f} at the subcarrier"
        )
    output = pathlib.Path(__file__).with_name("filter_coefficients.txt")
    output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if output_error > OUTPUT_LIMIT:
        print(f"FAIL output gain error {output_error:.5f} above {OUTPUT_LIMIT}")
        return 1

    if arguments.check:
        import back_end

        if list(back_end.HALFBAND_COEFFICIENTS) != [int(value) for value in halfband]:
            print("FAIL model halfband coefficients differ from the design")
            return 1
        if list(back_end.HILBERT_COEFFICIENTS) != [int(value) for value in hilbert]:
            print("FAIL model hilbert coefficients differ from the design")
            return 1
        print("PASS model coefficients match the design")
    return 0


if __name__ == "__main__":
    sys.exit(main())
