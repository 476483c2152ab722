#!/usr/bin/env python3
"""Design of the decimator's 23-tap halfband filter, with the response it achieves."""

import numpy as np

SAMPLE_RATE_MHZ = 27.0
PASSBAND_MHZ = 4.5
HALF_LENGTH = 6
SCALE = 2 ** 15


def remez_halfband(passband, grid_points=4000, iterations=50):
    # G(w) = sum a_k cos((2k-1) w) approximates 1/2 on [0, passband]; the
    # halfband symmetry H(w) + H(pi - w) = 1 then fixes the stopband.
    grid = np.linspace(0.0, passband, grid_points)
    orders = 2 * np.arange(1, HALF_LENGTH + 1) - 1
    basis = np.cos(np.outer(grid, orders))
    extremal = np.linspace(0, grid_points - 1, HALF_LENGTH + 1).astype(int)
    coefficients = np.zeros(HALF_LENGTH)
    for _ in range(iterations):
        signs = (-1.0) ** np.arange(HALF_LENGTH + 1)
        system = np.column_stack([basis[extremal], signs])
        solution = np.linalg.solve(system, np.full(HALF_LENGTH + 1, 0.5))
        coefficients = solution[:HALF_LENGTH]
        error = basis @ coefficients - 0.5
        peaks = [0]
        for index in range(1, grid_points - 1):
            if abs(error[index]) >= abs(error[index - 1]) and abs(error[index]) >= abs(error[index + 1]):
                peaks.append(index)
        peaks.append(grid_points - 1)
        merged = []
        for index in peaks:
            if merged and np.sign(error[index]) == np.sign(error[merged[-1]]):
                if abs(error[index]) > abs(error[merged[-1]]):
                    merged[-1] = index
            else:
                merged.append(index)
        while len(merged) > HALF_LENGTH + 1:
            if abs(error[merged[0]]) < abs(error[merged[-1]]):
                merged.pop(0)
            else:
                merged.pop()
        if len(merged) < HALF_LENGTH + 1:
            break
        if list(merged) == list(extremal):
            break
        extremal = np.array(merged)
    return coefficients / 2.0


def quantize(taps):
    integers = [int(round(value * SCALE)) for value in taps]
    # hold the DC gain at exactly 1 by trimming the largest tap
    integers[0] += (SCALE // 4) - sum(integers)
    return integers


def response(integers, frequencies_mhz):
    omega = 2 * np.pi * np.asarray(frequencies_mhz) / SAMPLE_RATE_MHZ
    orders = 2 * np.arange(1, HALF_LENGTH + 1) - 1
    value = 0.5 + 2 * np.cos(np.outer(omega, orders)) @ (np.array(integers) / SCALE)
    return value


def main():
    passband = 2 * np.pi * PASSBAND_MHZ / SAMPLE_RATE_MHZ
    integers = quantize(remez_halfband(passband))
    print("centre  h[11] = %d" % (SCALE // 2))
    for k, value in enumerate(integers):
        print("h[11 +- %2d] = %6d" % (2 * k + 1, value))
    passband_grid = np.linspace(0.0, PASSBAND_MHZ, 2001)
    stopband_grid = np.linspace(SAMPLE_RATE_MHZ / 2 - PASSBAND_MHZ, SAMPLE_RATE_MHZ / 2, 2001)
    ripple = np.max(np.abs(response(integers, passband_grid) - 1.0))
    stop = np.max(np.abs(response(integers, stopband_grid)))
    print("passband 0 to %.2f MHz: ripple +-%.5f (%.4f dB)" % (PASSBAND_MHZ, ripple, 20 * np.log10(1 + ripple)))
    print("stopband %.2f to %.2f MHz: attenuation %.1f dB" % (
        SAMPLE_RATE_MHZ / 2 - PASSBAND_MHZ, SAMPLE_RATE_MHZ / 2, -20 * np.log10(stop)))
    print("sum of |h| = %.4f" % ((SCALE // 2 + 2 * sum(abs(v) for v in integers)) / SCALE))


if __name__ == "__main__":
    main()
