# ============================================================================
# hold_fast.tcl   Hold repair at the fast corner alone, one mode a run
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set ROUTE_THREADS      8
set_thread_count $ROUTE_THREADS

set mode     $::env(HOLD_MODE)
set previous [dict get {func eco_spef shift hold_func} $mode]
set stage    hold_$mode
set sdc      [dict get [list func $SDC_FUNC shift $SDC_SHIFT] $mode]

# ----------------------------------------------------------------------------
# Fast corner alone, as sign-off reads it
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival
# of the corners loaded. With both corners loaded that register differs
# from the one that sign-off chooses for the fast corner alone, which moved
# the hold of the scan input paths by up to 43 ps. This session loads the
# fast corner only and reads the mode's constraints unchanged, as sign-off
# does, so that the port paths are repaired as they are signed off
read_liberty $LIB_FAST
foreach master $SRAM_MASTERS {
    read_liberty $SRAM_DIR/lib/${master}_fast_1p32V_m55C.lib
}
read_db $RESULTS_DIR/$previous.odb
set_wire_values
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_use $DONT_USE_CELLS

proc read_fast_parasitics {name} {
    global RESULTS_DIR RCX_RULES
    set dir $RESULTS_DIR/parasitics
    file mkdir $dir
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $dir/$name.nominal.spef
    write_corner_spef $dir/$name.nominal.spef fast $dir/$name.fast.spef
    read_spef $dir/$name.fast.spef
}

# Worst hold endpoints, one line each: slack, endpoint, startpoint
proc write_hold_table {path count} {
    set file [open $path w]
    foreach timing_path [find_timing_paths -path_delay min -group_path_count $count \
                             -endpoint_path_count 1 -sort_by_slack] {
        set end   [get_full_name [get_property $timing_path endpoint]]
        set start [get_full_name [get_property $timing_path startpoint]]
        puts $file [format "%.4f\t%s\t%s" [get_property $timing_path slack] $end $start]
    }
    close $file
}

read_fast_parasitics ${stage}_before
write_hold_table $REPORTS_DIR/${stage}_before.tsv 10
puts "hold_fast: $mode worst hold before repair\
      [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $HOLD_FAST_MARGIN
detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route, fill and checks
# ----------------------------------------------------------------------------

detailed_route -output_drc $REPORTS_DIR/${stage}_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

filler_placement $FILL_CELLS
connect_supplies
check_placement -verbose
check_supplies
puts "hold_fast: [hook_check_wiring] wiring faults"
report_design_area

save_stage $stage

# ----------------------------------------------------------------------------
# Reading after the repair
# ----------------------------------------------------------------------------

read_fast_parasitics $stage
write_hold_table $REPORTS_DIR/${stage}_hold.tsv 10
puts "hold_fast: $mode worst hold after repair\
      [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
