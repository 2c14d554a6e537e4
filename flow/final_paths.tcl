# ============================================================================
# final_paths.tcl   Worst paths of the final layout, one corner alone
# ============================================================================
#
# With both corners loaded, the port budgets count from a reference register
# chosen for both corners at once; sign-off times one corner at a time and
# chooses it for that corner alone, which moved the hold slack of the scan
# input paths by 43 ps. The worst paths are therefore reported here with
# one corner loaded, as sign-off reads them: setup at the slow corner, hold
# at the fast one, ten and five for each path group.

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set corner $::env(FINAL_CORNER)
if {$corner eq "slow"} {
    read_liberty $LIB_SLOW
    set suffix slow_1p08V_125C
    set delay  max
    set count  10
    set report $REPORTS_DIR/final_setup_worst.rpt
} else {
    read_liberty $LIB_FAST
    set suffix fast_1p32V_m55C
    set delay  min
    set count  5
    set report $REPORTS_DIR/final_hold_worst.rpt
}
foreach master $SRAM_MASTERS {
    read_liberty $SRAM_DIR/lib/${master}_$suffix.lib
}
read_db $RESULTS_DIR/final.odb
set_wire_values
read_spef $RESULTS_DIR/parasitics/final.$corner.spef
set ::clock_tree_built 1
read_sdc $SDC_FUNC
set_propagated_clock [all_clocks]

report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -fields {input_pins fanout} -digits 4 > $report
puts "final_paths: worst $delay slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]] ns at the $corner corner alone"
