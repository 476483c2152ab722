#!/usr/bin/env bash
# usage: tests/unit/lms/run.sh BUILD_DIR
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(mkdir -p "${1:?build folder}" && cd "$1" && pwd)
models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cases="ntsc pal_far lock near_ghost depth_change"

# lint
verilator --lint-only -Wall -DFUNCTIONAL --top-module lms_engine \
    "$root/rtl/lms_multiplier.sv" "$root/rtl/lms_round.sv" "$root/rtl/lms_engine.sv"
verilator --lint-only -Wall -DFUNCTIONAL --top-module reference_averager "$root/tests/unit/lms/lint.vlt" \
    "$root/rtl/sram_256x48.sv" "$root/rtl/lms_multiplier.sv" "$root/rtl/averager_window.sv" \
    "$root/rtl/reference_averager.sv" \
    "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"

# block solve of the model on known echoes
python3 "$root/tests/unit/lms/check_block_solve.py"

# vectors from the reference model; near_ghost fails here if the solve's taps leave more than
# -30 dB of the echo
for name in $cases; do
    python3 "$root/tests/unit/lms/make_vectors.py" "$name" "$build/$name.vec"
done

# testbench
sed "s#^#$root/#" "$root/tests/unit/lms/files.f" > "$build/files.f"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert -DFUNCTIONAL \
    --top-module tb_lms -Mdir "$build/obj" -f "$build/files.f" \
    "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$models/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    > "$build/build.log"

failed=0
for name in $cases; do
    if "$build/obj/Vtb_lms" "+vectors=$build/$name.vec" > "$build/$name.log" 2>&1 && grep -q '^PASS' "$build/$name.log"; then
        echo "$name: PASS"
    else
        echo "$name: FAIL (see $build/$name.log)"
        failed=1
    fi
done

# the testbench must reject a wrong solve step, a wrong word of the held average and of the
# error during the solve, and a window close that comes while a step is still running
awk 'BEGIN { done = 0 } $1 == "S" && $8 == 1 && $2 == 8 && !done { $10 = $10 + 1; done = 1 } { print }' \
    "$build/lock.vec" > "$build/bad_step.vec"
awk 'BEGIN { done = 0 } $1 == "A" && $2 == 10 && !done { $3 = $3 + 1; done = 1 } { print }' \
    "$build/ntsc.vec" > "$build/bad_average.vec"
awk 'BEGIN { done = 0 } $1 == "A" && $2 == 300 && !done { $3 = $3 + 1; done = 1 } { print }' \
    "$build/lock.vec" > "$build/bad_error.vec"
awk 'BEGIN { taken = 0; after = 0 }
     $1 == "S" && taken == 3 { after++ }
     $1 == "S" && $2 == 8 && $8 == 1 { taken++ }
     after == 142 && !done { $6 = $6 + 1; done = 1 } { print }' \
    "$build/ntsc.vec" > "$build/bad_early_close.vec"
for name in bad_step bad_average bad_error bad_early_close; do
    message='^ERROR'
    if [ "$name" = bad_early_close ]; then
        message='window closed while a solve step was still running'
    fi
    if "$build/obj/Vtb_lms" "+vectors=$build/$name.vec" > "$build/$name.log" 2>&1; then
        echo "$name: testbench passed a wrong expectation"
        failed=1
    elif grep -q "$message" "$build/$name.log"; then
        echo "$name: rejected as it must be"
    else
        echo "$name: testbench stopped without the expected message (see $build/$name.log)"
        failed=1
    fi
done

# the residual check must fail on taps 10% short of the solve's
if python3 "$root/tests/unit/lms/make_vectors.py" near_ghost "$build/bad_taps.vec" --scale-taps 0.9 \
        > "$build/bad_taps.log"; then
    echo "bad_taps: the residual check passed taps 10% short"
    failed=1
else
    echo "bad_taps: rejected as it must be ($(grep -o 'residual.*limit -30.0 dB' "$build/bad_taps.log"))"
fi

# enables lowered around a take
simulator=${SIM:?the simulator command, which make unit-lms passes}
if (cd "$build" && $simulator "$root/rtl/lms_multiplier.sv" "$root/rtl/lms_round.sv" "$root/rtl/lms_engine.sv" \
        "$root/tests/unit/lms/tb_lms_enable.sv" --top tb_lms_enable > "$build/enable_take.log" 2>&1) \
        && grep -q '^PASS' "$build/enable_take.log"; then
    echo "enable_take: PASS"
else
    echo "enable_take: FAIL, $(grep -c '^ERROR' "$build/enable_take.log") failing cycles (see $build/enable_take.log)"
    failed=1
fi

exit $failed
