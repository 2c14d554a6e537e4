#!/usr/bin/env bash
# ============================================================================
# equivalence_release.sh   Equivalence of two RTL releases of one block
# ============================================================================
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: equivalence_release.sh OLD_RTL NEW_RTL WORK_DIR" >&2
    exit 1
fi

: "${SYNTH_TOP:?}" "${SYNTH_LANES:?}" "${SYNTH_SDC:?}" "${SYNTH_MACROS:?}" "${EQUIV_LIBS:?}"
for tool in gatesyn eqcheck python3; do
    command -v $tool > /dev/null || { echo "equivalence_release: no $tool" >&2; exit 1; }
done

tools_dir=$(dirname "$(realpath "$0")")
work=$(realpath -m "$3")

# Snapshot of both sources
rm -rf "$work/old" "$work/new" "$work/rtl_old" "$work/rtl_new" "$work/synth"
mkdir -p "$work/rtl_old" "$work/rtl_new" "$work/synth"
cp "$1"/*.v "$work/rtl_old/"
cp "$2"/*.v "$work/rtl_new/"

# Synthesis of the new release
SYNTH_FILES="$(echo "$work"/rtl_new/*.v)" SYNTH_OUT=$work/synth \
    gatesyn "$tools_dir/synth.tcl" > "$work/synth/synth.log" 2>&1
"$tools_dir/check_log.sh" "$work/synth/synth.log"
grep -h "^Note: \[FLOW-040\]" "$work/synth/synth.log"

# Both RTL releases are proved against the one netlist, from reset and both
# ways, so together they show the releases equal from reset. The checker
# refuses word-level cells in the candidate, so the two references cannot be
# proved against each other directly.
prove() {
    local name=$1 sources=$2
    local dir=$work/$name
    mkdir -p "$dir/in"

    gatesyn ref --top "$SYNTH_TOP" -G LANES="$SYNTH_LANES" --threads 4 \
        $(printf -- "--lib %s " $EQUIV_LIBS) --findings "$dir/in/findings.txt" \
        -o "$dir/in/ref.v" "$sources"/*.v > "$dir/ref.log" 2>&1
    cp "$work/synth/synth.v" "$dir/in/synth.v"
    cp -r "$work/synth/synth_stages" "$dir/in/stages"

    {
        printf "input_paths:\n"
        printf "  - ['in/ref.v', 'in/ref.v.boxes']\n"
        printf "  - ['in/synth.v', 'in/ref.v.boxes']\n"
        printf "verilog_design1_top: '%s'\n" "$SYNTH_TOP"
        printf "verilog_design2_top: '%s'\n" "$SYNTH_TOP"
        printf "liberty_files: [%s]\n" "$(printf "'%s', " $EQUIV_LIBS | sed 's/, $//')"
        printf "clock: ['clk', 'reg_clk']\n"
        printf "mode: reset\n"
        printf "reset: {rst_n: 0, reg_rst_n: 0}\n"
        printf "reset_cycles: 4\n"
        printf "coarse_cells: true\n"
        printf "hints: ['in/stages']\n"

        # Two clocks, so crossings and glitches are left to the sign-off checks
        printf "control_rule: off\n"

        # The RTL reads past the end of some vectors, which it leaves as x
        printf "golden_x: dont_care\n"

        printf "budget_wall_s: 1200\n"
        printf "threads: 4\n"
    } > "$dir/job.yaml"

    local status=0
    (cd "$dir" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
    echo "$name: eqcheck exit $status"
    grep -ho "Verdict.*\|Found difference for.*" "$dir/eqcheck.log" || true
    python3 - "$dir/eqcheck_report.json" <<'EOF' || true
import json, sys
report = json.load(open(sys.argv[1]))
counted = report.get("counted", {})
print("  outputs %s, macro pins %s, register bits %s" % (
    counted.get("outputs_compared"), counted.get("box_pins_compared"), counted.get("stores")))
EOF
    return $status
}

# Proofs
old=0
new=0
prove new "$work/rtl_new" || new=$?
prove old "$work/rtl_old" || old=$?

echo "equivalence_release: new exit $new, old exit $old"
if [ $new -ne 0 ] || [ $old -ne 0 ]; then
    echo "equivalence_release: NOT PROVEN"
    exit 1
fi
echo "equivalence_release: PROVEN"
