#!/usr/bin/env bash
# ============================================================================
# gate_proofs.sh   Registers behind the clock gates load only when open
# ============================================================================
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: gate_proofs.sh WORK_DIR OPEN_WRAPPER RTL_FILE.." >&2
    exit 1
fi

: "${GATE_TOP:?}" "${GATE_LANES:?}" "${GATE_LIBS:?}" "${GATE_NAMES:?}"
for tool in gatesyn eqcheck yosys python3; do
    command -v $tool > /dev/null || { echo "gate_proofs: no $tool" >&2; exit 1; }
done

project=$(dirname "$(dirname "$(realpath "$0")")")
work=$(realpath -m "$1")
open_wrapper=$(realpath "$2")
shift 2
start=$SECONDS

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The golden reads the gate wrapper as a plain wire, and nothing else of
# the two copies may differ
rm -rf "$work"
mkdir -p "$work/rtl_gated" "$work/rtl_open" "$work/proof/in"
cp "$@" "$work/rtl_gated/"
cp "$@" "$work/rtl_open/"
test -f "$work/rtl_open/hsd_clock_gate.v" || { echo "gate_proofs: no hsd_clock_gate.v among the sources" >&2; exit 1; }
cp "$open_wrapper" "$work/rtl_open/hsd_clock_gate.v"
changed=$( (diff -rq "$work/rtl_gated" "$work/rtl_open" || true) | wc -l)
[ "$changed" -eq 1 ] || { echo "gate_proofs: $changed files differ between the two copies" >&2; exit 1; }

# ----------------------------------------------------------------------------
# References and their one-bit views
# ----------------------------------------------------------------------------

for design in open gated; do
    gatesyn ref --top "$GATE_TOP" -G LANES="$GATE_LANES" --threads 4 \
        $(printf -- "--lib %s " $GATE_LIBS) \
        --findings "$work/$design.findings.txt" -o "$work/$design.ref.v" \
        "$work/rtl_$design"/*.v > "$work/$design.ref.log" 2>&1
    cp "$work/$design.ref.v.boxes" "$work/proof/in/$design.v.boxes"

    expected=""
    [ "$design" = gated ] && expected=$GATE_NAMES
    GATE_VIEW_TOP=$GATE_TOP GATE_VIEW_CELL=sg13g2_slgcp_1 GATE_VIEW_LIBS="$GATE_LIBS" \
        GATE_VIEW_IN=$work/$design.ref.v GATE_VIEW_BOXES=$work/$design.ref.v.boxes \
        GATE_VIEW_OUT=$work/proof/in/$design.v GATE_VIEW_GATES=$expected \
        GATE_VIEW_CLOCK=clk GATE_VIEW_TEST=scan_en \
        yosys -q -l "$work/$design.view.log" -y "$project/tests/formal/gate_view.py" | tee "$work/$design.view.txt"
    grep -q "clock gates" "$work/$design.view.txt" || { echo "gate_proofs: no view of $design" >&2; exit 1; }
done
grep -q "^gate_view: 0 clock gates" "$work/open.view.txt" || { echo "gate_proofs: the open design holds clock gates" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Registers are paired one to one and compared in every state, not only
# from reset, with each gate read as the enable of the flops behind it
{
    printf "input_paths:\n"
    printf "  - ['in/open.v', 'in/open.v.boxes']\n"
    printf "  - ['in/gated.v', 'in/gated.v.boxes']\n"
    printf "verilog_design1_top: '%s'\n" "$GATE_TOP"
    printf "verilog_design2_top: '%s'\n" "$GATE_TOP"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " $GATE_LIBS | sed 's/, $//')"
    printf "clock: ['clk', 'reg_clk']\n"
    printf "registers: paired\n"
    printf "clock_gates: as_enables\n"
    printf "fine_cells: both\n"
    printf "golden_x: free\n"

    # Functional mode, in which only the enables open the gates
    printf "constants: {scan_en: 0}\n"

    # Two clocks, so crossings and glitches are left to the sign-off checks
    printf "control_rule: off\n"

    # Waves of a difference, for the registers that the text leaves out
    printf "trace_vcd: difference.vcd\n"

    printf "budget_wall_s: 480\n"
    printf "threads: 4\n"
} > "$work/proof/job.yaml"

status=0
(cd "$work/proof" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
grep -h "Verdict\|Found difference for\|diagnosis" "$work/proof/eqcheck.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-400 || true
python3 "$project/tools/gate_report.py" "$work/proof/eqcheck_report.json" || true
echo "gate_proofs: eqcheck exit $status in $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
    [ -f "$work/proof/difference.vcd" ] && echo "gate_proofs: waves of the difference in $work/proof/difference.vcd"
    echo "gate_proofs: NOT PROVEN"
    exit 1
fi
echo "gate_proofs: PROVEN"
