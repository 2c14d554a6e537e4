#!/usr/bin/env bash
# ============================================================================
# run_tests.sh   Bench, layout flow, equivalence and floorplan checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

PLACED=build/hsd/place_detail.def
LOGS=build/tests
mkdir -p "$LOGS"
passed=0
failed=0
missed=()

record() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name passed in $seconds s"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "=== $name FAILED (exit $status) in $seconds s"
    fi
}

# A step that runs past its limit fails
step() {
    local name=$1 limit=$2
    shift 2
    local start=$SECONDS
    echo "=== $name: $*"
    timeout "$limit" "$@"
    record "$name" $? $((SECONDS - start))
}

# ----------------------------------------------------------------------------
# Bench, coverage and mutants, beside the flow
# ----------------------------------------------------------------------------

# The bench and its mutants take six cores while the flow uses four
bench_start=$SECONDS
rm -f "$LOGS/bench.status"
(
    timeout 2700 signoff run signoff/hsd.toml --only lock,design,bench,coverage,mutants,faults -j 6 \
        --out build/signoff/hsd.bench > "$LOGS/bench.log" 2>&1
    echo "$? $((SECONDS - bench_start))" > "$LOGS/bench.status"
) &
benches=$!

# ----------------------------------------------------------------------------
# Model, test cases and unit benches
# ----------------------------------------------------------------------------

step model         120 python3 model/selfcheck.py
step cases         300 bash -c 'python3 tests/make_cases.py > build/tests/cases.log && git diff --exit-code --stat -- tests/cases &&
                                test -z "$(git status --porcelain -- tests/cases)"'
step control_unit  600 env BUILD="$PWD/build/unit/control" sh tests/unit/control/run.sh

# ----------------------------------------------------------------------------
# Asynchronous clears in front of the crossings
# ----------------------------------------------------------------------------

step reset_crossing 120 make check-reset-crossing
step reset_fault    120 make check-reset-crossing-selftest

# ----------------------------------------------------------------------------
# Clock gate proofs and the scan shift of a small netlist
# ----------------------------------------------------------------------------

step gate_proofs   600 make gate-proofs
step gate_fault    600 make gate-proofs-selftest
step scan_unit     120 make scan-sim-unit

# ----------------------------------------------------------------------------
# Flow and its checks
# ----------------------------------------------------------------------------

# Each step runs even after an earlier one failed; a step whose input is
# missing fails in its turn
step flow          900 make detail
step timing        300 make paths
step equivalence   900 make equivalence PLACED=$PLACED
step early         600 make early PLACED=$PLACED
step floorplan     300 make check-floorplan PLACED=$PLACED
step selftest      120 make check-floorplan-selftest
step flow_checks   300 make check-flow-selftest
step backend_checks 60 make backend-selftest
step views_checks  60 make check-views-selftest
step timing_checks 60 make timing-table-selftest
step gate_join     60 python3 scripts/open_level_gates.py --selftest

# A job that left no status failed
wait $benches
read -r status seconds < "$LOGS/bench.status" || { status=1; seconds=$((SECONDS - bench_start)); }
echo "=== bench: signoff run signoff/hsd.toml --only lock,design,bench,coverage,mutants,faults"
cat "$LOGS/bench.log"
record bench "$status" "$seconds"

if [ "$failed" -gt 0 ]; then
    echo "failed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
