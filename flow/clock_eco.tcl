# ============================================================================
# clock_eco.tcl   Skew of the routed clk tree: repair and trim
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/clock_trim.tcl

set ROUTE_THREADS      8
set_thread_count $ROUTE_THREADS

load_corner_stage route_detail
unset_case_analysis [get_ports scan_en]
set_dont_use $DONT_USE_CELLS
set_extraction_rules_file $RCX_RULES

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The specification bounds the skew of clk over all sinks at 0.155 ns at
# the slow corner. The builder's tree, balanced on placement estimates,
# spread over about 0.30 ns once routed, because the routes of the gated
# branches go round the SRAMs. The repair of the routed tree
# (tools/layout_hooks.tcl), with its limit set under the specification's,
# brought that to about 0.22 ns; the trim of flow/clock_trim.tcl then sizes
# the tree's last levels into a window a little narrower than the
# specification's, which leaves room for the timing ECOs that follow and
# route round the tree. Release 3.0's ECOs widened a 0.140 ns window by 4
# ps; on release 4.0's deeper tree they widened it by 18 ps to 0.158 ns,
# and a window of 0.125 ns ended at 0.137 ns
set CLOCK_REPAIR_SKEW    0.08
set CLOCK_REPAIR_ROUNDS  3
set CLOCK_TRIM_WINDOW    0.125
set CLOCK_TRIM_ROUNDS    6
set CLOCK_TRIM_BUFFER    sg13g2_buf_2

set route_args   [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER]
set extract_args [list -ext_model_file $RCX_RULES]

# Spread of clk's sinks at the slow corner, as the trim reads it
proc clock_spread {tag} {
    global SDC_FUNC
    unset_timing_derate
    set leaves [clock_trim_sinks clk]
    set low 1e9
    set high -1e9
    dict for {net pins} $leaves {
        lassign [clock_trim_range $pins] first last
        set low  [expr {min($low, $first)}]
        set high [expr {max($high, $last)}]
    }
    read_sdc $SDC_FUNC
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
    puts [format "clock_eco: %s, clk sinks from %.3f to %.3f ns at the slow corner, spread %.3f ns" \
              $tag $low $high [expr {$high - $low}]]
    return [expr {$high - $low}]
}

read_corner_parasitics clock_eco_before
clock_spread "routed tree"
report_corners clock_eco_before

# ----------------------------------------------------------------------------
# Repair of the routed tree
# ----------------------------------------------------------------------------

hook_repair_routed_tree $CLOCK_REPAIR_SKEW $CLOCK_REPAIR_ROUNDS $extract_args $route_args
read_corner_parasitics clock_eco_repaired
clock_spread "after the tree repair"

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------

# Each round's sizes and buffers are placed and routed, and the design is
# extracted again, before the next round reads the arrivals
hook_edits_open
for {set round 1} {$round <= $CLOCK_TRIM_ROUNDS} {incr round} {
    unset_timing_derate
    set changes [clock_trim_round clk $CLOCK_TRIM_WINDOW $CLOCK_TRIM_BUFFER $round]
    read_sdc $SDC_FUNC
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
    if {!$changes} break
    set violations [hook_edits_route $route_args $extract_args]
    puts "clock_eco: round $round routed, $violations violations"
    read_corner_parasitics clock_eco_trim
    clock_spread "after trim round $round"
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Fill, checks and checkpoint
# ----------------------------------------------------------------------------

remove_fillers
filler_placement $FILL_CELLS
connect_supplies
check_placement -verbose
check_supplies

puts "clock_eco: [hook_check_wiring] wiring faults"
detailed_route -check_only -output_drc $REPORTS_DIR/clock_eco_drc.rpt
check_antennas
report_design_area

# The database is written before extraction, which drops the router's
# patches
save_stage clock_eco

read_corner_parasitics clock_eco
clock_spread "final"
report_corners clock_eco
