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
# ECO 2: patched copy, read by its sign-off below
# ----------------------------------------------------------------------------

step eco_src       120 make eco-src

# ----------------------------------------------------------------------------
# Bench, coverage and mutants, beside the flow
# ----------------------------------------------------------------------------

# The bench and its mutants take six cores while the flow uses four. ECO 2's
# sign-off follows the base one in the same job: with both beside the flow, a
# mutant's bench once failed to start (text file busy).
bench_start=$SECONDS
rm -f "$LOGS/bench.status" "$LOGS/eco_bench.status"
(
    timeout 2700 signoff run signoff/hsd.toml --only lock,design,bench,coverage,mutants -j 6 \
        --out build/signoff/hsd.bench > "$LOGS/bench.log" 2>&1
    echo "$? $((SECONDS - bench_start))" > "$LOGS/bench.status"
    timeout 2700 signoff run signoff/hsd_eco2.toml --only lock,design,bench,coverage,mutants -j 6 \
        --out build/signoff/hsd_eco2.bench > "$LOGS/eco_bench.log" 2>&1
    echo "$? $((SECONDS - bench_start))" > "$LOGS/eco_bench.status"
) &
benches=$!

# ----------------------------------------------------------------------------
# Model, test cases and unit benches
# ----------------------------------------------------------------------------

step model         120 python3 model/selfcheck.py
step cases         300 bash -c 'python3 tests/make_cases.py > build/tests/cases.log && git diff --exit-code --stat -- tests/cases &&
                                test -z "$(git status --porcelain -- tests/cases)"'
step control_unit  600 env BUILD="$PWD/build/unit/control" sh tests/unit/control/run.sh

# The patched copy's cases must regenerate unchanged from its own model
step eco_cases     300 bash -c 'rm -rf build/eco2/cases && cp -r build/eco2/src build/eco2/cases &&
                                cd build/eco2/cases && python3 tests/make_cases.py > ../cases.log &&
                                diff -r ../src/tests/cases tests/cases'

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
step eco_checks    60 make eco-splice-selftest

# A job that left no status failed
wait $benches
for run in bench:hsd eco_bench:hsd_eco2; do
    name=${run%%:*}
    read -r status seconds < "$LOGS/$name.status" || { status=1; seconds=$((SECONDS - bench_start)); }
    echo "=== $name: signoff run signoff/${run##*:}.toml --only lock,design,bench,coverage,mutants"
    cat "$LOGS/$name.log"
    record "$name" "$status" "$seconds"
done

if [ "$failed" -gt 0 ]; then
    echo "failed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
