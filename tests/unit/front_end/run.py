#!/usr/bin/env python3
"""Lints the front end, generates the vectors from the model and runs the unit testbenches.

Usage: run.py BUILD_FOLDER. Exits 1 unless every step ran and passed.
"""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))

CHAIN_CASES = ["ntsc", "pal", "pal_flip", "ntsc_offset", "ntsc_open", "ntsc_jitter", "pal_dropout",
               "random", "random_pal"]
VIDEO_SEEDS = [3, 4, 5]
FRONT_END_MODULES = ["video_input", "sync_separator", "carrier_nco", "decimator"]


def read_files():
    with open(os.path.join(HERE, "files.f")) as handle:
        return [os.path.join(ROOT, line.strip()) for line in handle if line.strip()]


def step(name, command, expect=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == 0 and (expect is None or expect in output)
    print("%-28s %s" % (name, "PASS" if passed else "FAIL"))
    if not passed:
        print(output[-3000:])
    return passed


def build(folder, top, sources):
    return ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--assert", "-Wno-INITIALDLY",
            "-j", "2", "--top-module", top, "--Mdir", os.path.join(folder, "obj_" + top), "-o", top] + sources


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 1
    folder = os.path.abspath(sys.argv[1])
    vectors = os.path.join(folder, "vectors")
    files = read_files()
    results = []

    for module in FRONT_END_MODULES:
        results.append(step("lint " + module, ["verilator", "--lint-only", "-Wall", "-Wno-DECLFILENAME", "--top-module", module] + files))

    results.append(step("vectors", [sys.executable, os.path.join(HERE, "make_vectors.py"), vectors]))

    benches = {
        "front_end_tb": files + [os.path.join(HERE, "front_end_tb.sv")],
        "decimator_tb": [os.path.join(ROOT, "rtl", "clock_gate.sv"), os.path.join(ROOT, "tests", "unit", "control", "kit_cells.sv"),
                         os.path.join(ROOT, "rtl", "decimator.sv"), os.path.join(HERE, "decimator_tb.sv")],
        "video_input_tb": files + [os.path.join(HERE, "video_input_tb.sv")],
    }
    built = {}
    for top, sources in benches.items():
        built[top] = step("build " + top, build(folder, top, sources))
        results.append(built[top])

    for case in CHAIN_CASES:
        prefix = os.path.join(vectors, case)
        arguments = open(prefix + ".args").read().split() if os.path.exists(prefix + ".args") else []
        binary = os.path.join(folder, "obj_front_end_tb", "front_end_tb")
        results.append(built["front_end_tb"] and bool(arguments)
                       and step("chain " + case, [binary, "+vectors=" + prefix] + arguments, "PASS"))
    prefix = os.path.join(vectors, "decimator")
    arguments = open(prefix + ".args").read().split() if os.path.exists(prefix + ".args") else []
    binary = os.path.join(folder, "obj_decimator_tb", "decimator_tb")
    results.append(built["decimator_tb"] and bool(arguments)
                   and step("decimator", [binary, "+vectors=" + prefix] + arguments, "PASS"))
    for seed in VIDEO_SEEDS:
        binary = os.path.join(folder, "obj_video_input_tb", "video_input_tb")
        results.append(built["video_input_tb"] and step("video_input seed %d" % seed, [binary, "+seed=%d" % seed],
                                                        "PASS"))

    failed = results.count(False)
    print("front end unit test: %d steps, %d failed" % (len(results), failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
