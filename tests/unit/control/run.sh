#!/bin/sh
# ============================================================================
# run.sh   Builds and runs the control testbench
# ============================================================================

# Usage: run.sh [test ...]   (default: every test, then the broken builds)
#
# Each broken build applies one patch, and the tests named for it must
# fail. asynchronous_clear.patch clears the start and done toggles and the
# configuration straight from the asynchronous resets, for the review tests
# and reset_sweep. done_toggle_in_reset.patch lets the done toggle change
# while the core sees the register reset, and results_without_done.patch
# loads WORDS_READ and ERROR_WORD whenever the core is idle, both for
# register_reset_end.

set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/control
BUILD=${BUILD:-/var/cache/hsd-build/control}

build() {
    folder=$1
    lanes=$2
    shift 2
    mkdir -p "$folder"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -GLANES="$lanes" \
        --x-initial unique --x-assign unique \
        --top-module tb_control -Mdir "$folder/obj" -o tb_control \
        "$HERE/tb_control.sv" \
        "$HERE/hsd_entropy_decoder_stub.sv" \
        "$HERE/hsd_predictor_stub.sv" \
        "$ROOT/tests/models/sg13g2_slgcp_1.v" \
        "$ROOT/rtl/hsd_top.v" \
        "$ROOT/rtl/hsd_clock_gate.v" \
        "$ROOT/rtl/hsd_sync.v" \
        "$ROOT/rtl/hsd_reset_sync.v" \
        "$@" \
        > "$folder/build.log" 2>&1 || { tail -30 "$folder/build.log"; exit 1; }
}

# Design as written
build "$BUILD/design" 3 "$ROOT/rtl/hsd_regbank.v" "$ROOT/rtl/hsd_control.v"

# Each seed starts every flop from its own random state
failed=0
: > "$BUILD/design.log"
for seed in 1 2 3; do
    if [ $# -eq 0 ]; then
        "$BUILD/design/obj/tb_control" +verilator+rand+reset+2 +verilator+seed+$seed \
            >> "$BUILD/design.log" 2>&1 || failed=1
    else
        for name in "$@"; do
            "$BUILD/design/obj/tb_control" +verilator+rand+reset+2 +verilator+seed+$seed \
                +only="$name" >> "$BUILD/design.log" 2>&1 || failed=1
        done
    fi
done
grep -E "^(PASS|FAIL|  )" "$BUILD/design.log" || true
[ $# -eq 0 ] || exit $failed

# Four lanes change CONFIG only
build "$BUILD/lanes4" 4 "$ROOT/rtl/hsd_regbank.v" "$ROOT/rtl/hsd_control.v"
"$BUILD/lanes4/obj/tb_control" +only=reset_values > "$BUILD/lanes4.log" 2>&1 || failed=1
grep -E "^(PASS|FAIL)" "$BUILD/lanes4.log" | sed 's/reset_values/reset_values with 4 lanes/'
if ! grep -q "^PASS" "$BUILD/lanes4.log"; then
    failed=1
fi

# Margin: the sweep passes with both resets at half their minimum length
# and fails once rst_n is too short for the toggle clear to come back
margin=0
"$BUILD/design/obj/tb_control" +only=reset_sweep +core_reset=8 +register_reset=4 \
    > "$BUILD/half_length.log" 2>&1 && margin=$((margin + 1))
grep -E "^(PASS|FAIL)" "$BUILD/half_length.log" | sed 's/reset_sweep/reset_sweep at half length/'
"$BUILD/design/obj/tb_control" +only=reset_sweep +core_reset=4 \
    > "$BUILD/short_core_reset.log" 2>&1 || true
if grep -q "^FAIL reset_sweep" "$BUILD/short_core_reset.log"; then
    echo "CAUGHT reset_sweep with rst_n of 4 cycles"
    margin=$((margin + 1))
else
    echo "MISSED reset_sweep with rst_n of 4 cycles"
fi

# Broken copies, each of which its tests must catch
caught=0
expected=0
broken() {
    patch_name=$1
    shift
    folder=$BUILD/broken_${patch_name%.patch}
    rm -rf "$folder/rtl"
    mkdir -p "$folder/rtl"
    cp "$ROOT/rtl/hsd_regbank.v" "$ROOT/rtl/hsd_control.v" "$folder/rtl/"
    patch -s -d "$folder" -p1 < "$HERE/$patch_name"
    build "$folder" 3 "$folder/rtl/hsd_regbank.v" "$folder/rtl/hsd_control.v"
    for name in "$@"; do
        expected=$((expected + 1))
        "$folder/obj/tb_control" +only="$name" > "$folder/$name.log" 2>&1 || true
        if grep -q "^FAIL $name" "$folder/$name.log"; then
            grep "^FAIL" "$folder/$name.log" | sed "s/^FAIL/CAUGHT/; s/\$/ with $patch_name/"
            caught=$((caught + 1))
        else
            echo "MISSED $name with $patch_name"
        fi
    done
}

broken asynchronous_clear.patch review_register_reset_idle review_core_reset_idle \
    review_register_reset_start reset_sweep
broken done_toggle_in_reset.patch register_reset_end
broken results_without_done.patch register_reset_end

passed_count=$(cat "$BUILD/design.log" "$BUILD/lanes4.log" | grep -c "^PASS" || true)
failed_count=$(cat "$BUILD/design.log" "$BUILD/lanes4.log" | grep -c "^FAIL" || true)
missed=$((expected + 2 - caught - margin))
echo "control: $((passed_count + caught + margin)) passed, $((failed_count + missed)) failed"
[ $failed -eq 0 ] && [ $missed -eq 0 ]
