#!/usr/bin/env bash
# ============================================================================
# equivalence_release.sh   Equivalence of two RTL releases of one block
# ============================================================================
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: equivalence_release.sh OLD_RTL NEW_RTL WORK_DIR" >&2
    exit 1
fi

: "${RELEASE_TOP:?}" "${RELEASE_LANES:?}" "${EQUIV_LIBS:?}"
for tool in gatesyn eqcheck yosys python3; do
    command -v $tool > /dev/null || { echo "equivalence_release: no $tool" >&2; exit 1; }
done

project=$(dirname "$(dirname "$(realpath "$0")")")
work=$(realpath -m "$3")
start=$SECONDS

# Snapshot of both sources
rm -rf "$work/rtl_old" "$work/rtl_new" "$work/proof"
mkdir -p "$work/rtl_old" "$work/rtl_new" "$work/proof/in"
cp "$1"/*.v "$work/rtl_old/"
cp "$2"/*.v "$work/rtl_new/"

# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------

for release in old new; do
    gatesyn ref --top "$RELEASE_TOP" -G LANES="$RELEASE_LANES" --threads 4 \
        $(printf -- "--lib %s " $EQUIV_LIBS) --findings "$work/$release.findings.txt" \
        -o "$work/$release.ref.v" "$work/rtl_$release"/*.v > "$work/$release.ref.log" 2>&1
    cp "$work/$release.ref.v.boxes" "$work/proof/in/$release.v.boxes"
done
cp "$work/old.ref.v" "$work/proof/in/old.v"

# The checker refuses word-level cells in the candidate, so the new release
# is read in one-bit cells, with the x of its text set to 0
GATE_VIEW_TOP=$RELEASE_TOP GATE_VIEW_CELL=sg13g2_slgcp_1 GATE_VIEW_LIBS="$EQUIV_LIBS" \
    GATE_VIEW_IN=$work/new.ref.v GATE_VIEW_BOXES=$work/new.ref.v.boxes GATE_VIEW_OUT=$work/proof/in/new.v \
    yosys -q -l "$work/new.view.log" -y "$project/tests/formal/gate_view.py" | tee "$work/new.view.txt"
grep -q "clock gates" "$work/new.view.txt" || { echo "equivalence_release: no view of the new release" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# From reset, with the registers free, so that renamed or added registers
# of the new release can still pair
{
    printf "input_paths:\n"
    printf "  - ['in/old.v', 'in/old.v.boxes']\n"
    printf "  - ['in/new.v', 'in/new.v.boxes']\n"
    printf "verilog_design1_top: '%s'\n" "$RELEASE_TOP"
    printf "verilog_design2_top: '%s'\n" "$RELEASE_TOP"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " $EQUIV_LIBS | sed 's/, $//')"
    printf "clock: ['clk', 'reg_clk']\n"
    printf "mode: reset\n"
    printf "reset: {rst_n: 0, reg_rst_n: 0}\n"
    printf "reset_cycles: 4\n"
    printf "coarse_cells: true\n"
    printf "fine_cells: both\n"

    # Two clocks, so crossings and glitches are left to the sign-off checks
    printf "control_rule: off\n"

    # The RTL reads past the end of some vectors, which it leaves as x
    printf "golden_x: dont_care\n"

    printf "budget_wall_s: 1200\n"
    printf "threads: 4\n"
} > "$work/proof/job.yaml"

status=0
(cd "$work/proof" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
grep -h "Verdict\|Found difference for" "$work/proof/eqcheck.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-600 || true
python3 - "$work/proof/eqcheck_report.json" <<'EOF' || true
import json, sys
report = json.load(open(sys.argv[1]))
counted = report.get("counted", {})
print("  outputs %s, macro pins %s, register bits %s" % (
    counted.get("outputs_compared"), counted.get("box_pins_compared"), counted.get("stores")))
EOF

echo "equivalence_release: eqcheck exit $status in $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
    echo "equivalence_release: NOT PROVEN"
    exit 1
fi
echo "equivalence_release: PROVEN"
