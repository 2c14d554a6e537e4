# ============================================================================
# timing_paths.tcl   Worst path of every endpoint, one corner and mode
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sdc    [dict get [list func $SDC_FUNC shift $SDC_SHIFT] $mode]

# ----------------------------------------------------------------------------
# One corner alone
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    read_liberty $LIB_SLOW
    set suffix slow_1p08V_125C
    set delay  max
} else {
    read_liberty $LIB_FAST
    set suffix fast_1p32V_m55C
    set delay  min
}
foreach master $SRAM_MASTERS {
    read_liberty $SRAM_DIR/lib/${master}_$suffix.lib
}
read_db $RESULTS_DIR/final.odb

# Recovery, removal and clock gating checks too
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled     1

# The constraints measure the mean clock arrival for the port budgets, so
# the SPEF is read before them: read only after, it moved the hold of the
# scan and stream inputs by up to 10 ps. It is read again after them, since
# the timer keeps each net's reduced model from that measurement and a
# later load would not reach it
set spef $RESULTS_DIR/parasitics/final.$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Worst path of each endpoint: slack, endpoint, startpoint
# ----------------------------------------------------------------------------

set table $REPORTS_DIR/timing_paths_${mode}_$corner.tsv
set file  [open $table w]
set count 0
foreach timing_path [find_timing_paths -path_delay $delay -group_path_count 10000000 \
                         -endpoint_path_count 1 -sort_by_slack] {
    puts $file [format "%.6f\t%s\t%s" [get_property $timing_path slack] \
                    [get_full_name [get_property $timing_path endpoint]] \
                    [get_full_name [get_property $timing_path startpoint]]]
    incr count
}
close $file

puts "timing_paths: $mode mode, $corner corner alone, $count endpoints, worst $delay slack\
      [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]] ns"
