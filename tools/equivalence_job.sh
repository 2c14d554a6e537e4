#!/usr/bin/env bash
# ============================================================================
# equivalence_job.sh   Job files of the two equivalence proofs
# ============================================================================
set -euo pipefail

kind=$1
top=$2
libraries=$3

case $kind in
    rtl)
        printf "input_paths:\n"
        printf "  - ['in/ref.v', 'in/ref.v.boxes']\n"
        printf "  - ['in/synth.v', 'in/ref.v.boxes']\n"
        ;;
    layout)
        printf "input_paths: ['in/synth.v', 'in/layout.v']\n"
        ;;
    *)
        echo "equivalence_job.sh: rtl or layout, not $kind" >&2
        exit 1
        ;;
esac
printf "verilog_design1_top: '%s'\n" "$top"
printf "verilog_design2_top: '%s'\n" "$top"
printf "liberty_files: [%s]\n" "$(printf "'%s', " $libraries | sed 's/, $//')"
printf "clock: ['clk', 'reg_clk']\n"

# Two clocks, so crossings and glitches are left to the sign-off checks
printf "control_rule: off\n"

# Shift held off, as in functional operation
printf "constants: {scan_en: 0}\n"

# Clock gates of the RTL, of synthesis and of the layout, as enables
printf "clock_gates: as_enables\n"

if [ "$kind" = rtl ]; then
    printf "mode: replace\n"
    printf "coarse_cells: true\n"

    # The RTL reads past the end of some vectors, which it leaves as x
    printf "golden_x: dont_care\n"

    # Both designs start from their resets, held past the synchronizers
    printf "reset: {rst_n: 0, reg_rst_n: 0}\n"
    printf "reset_cycles: 4\n"
    printf "hints: ['in/hints']\n"
fi

printf "budget_wall_s: 1200\n"
printf "threads: 4\n"
