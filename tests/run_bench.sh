#!/usr/bin/env bash
# ============================================================================
# run_bench.sh   Build and run the top-level testbench in Verilator
# ============================================================================
#
# Usage: tests/run_bench.sh [RUN ...]   with RUN as NAME or NAME:SEED
# Without arguments all twelve runs are made. Each run passes when the last
# line it prints is BENCH PASS.

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/tb}
PERIOD=${PERIOD:-8.51}
SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
JOBS=${JOBS:-$(nproc)}

RUNS=(workload near_lossless entropy short_lines few_bands wide
      random_flow:1 random_flow:2 axil segment_errors reset_alone reset_min:1)
if [ $# -gt 0 ]; then
    RUNS=("$@")
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$BUILD/log"
cd "$ROOT"
verilator --binary --timing -Wno-fatal -j "$JOBS" \
    +define+FUNCTIONAL --top-module hsd_tb -Mdir "$BUILD/obj" -o hsd_tb \
    tb/hsd_tb.sv rtl/*.v tests/models/sg13g2_slgcp_1.v \
    "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$BUILD/log/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -30 "$BUILD/log/build.log"
    echo "build failed, see $BUILD/log/build.log"
    exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

passed=0
failed=0
for run in "${RUNS[@]}"; do
    name=${run%%:*}
    args=(+test="$name" +period_ns="$PERIOD")
    label=$name
    if [ "$run" != "$name" ]; then
        args+=(+seed="${run#*:}")
        label=$name.${run#*:}
    fi
    log="$BUILD/log/$label.log"
    start=$(date +%s.%N)
    "$BUILD/obj/hsd_tb" "${args[@]}" > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    last=$(grep -v '^- ' "$log" | grep -v '^%' | tail -1)
    if [ "$last" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        result=PASS
    else
        failed=$((failed + 1))
        result=FAIL
    fi
    printf '%-16s %s %6.1f s  %s\n' "$label" "$result" "$seconds" "${verdict:-no verdict}"
    grep '^FIGURE' "$log" | sed 's/^/                 /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
