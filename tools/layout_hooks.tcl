# ============================================================================
# layout_hooks.tcl   Place-and-route tool's own commands, as the flow calls them
# ============================================================================
#
# The layout scripts in flow/ call these procedures where a step has no
# OpenROAD command: the repair of a routed clock tree, the placing and
# routing of small edits on a routed design, and the timing repair of a
# routed design with its own reroutes. Each takes the flow's settings as
# arguments and passes them on unchanged.

# Evens out the routed clock trees to the given skew, without looking at the
# data paths; rerouted and extracted after each round
proc hook_repair_routed_tree {max_skew rounds extract_args route_args} {
    repair_clock_tree -max_skew $max_skew -no_timing -rounds $rounds \
        -extract_args $extract_args -route_args $route_args
}

# Opens a session of small edits on the routed design
proc hook_edits_open {} {
    follow_edits
}

# Places and routes the edits made since the last call, extracts, and
# returns the detailed router's count of violations
proc hook_edits_route {route_args extract_args} {
    set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
    return [dict get $result violations]
}

# Setup and hold repair on extracted wires, each round routed and extracted
# again, a round that loses taken back
proc hook_repair_routed_timing {setup_margin hold_margin extract_args route_args {small_steps 0}} {
    set repair_args {}
    if {$small_steps} {
        # Only the steps that change a few cells at a time
        lappend repair_args -few_cells
    }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args -repair_args $repair_args
}

# Lines up each routing layer's tracks with the cells' pins and the grid
proc hook_align_tracks {} {
    align_tracks
}

# Count of opens, dead ends, rings and joints in the wiring, by metal alone
proc hook_check_wiring {} {
    return [check_wiring]
}

# Setup repair on the failing paths alone: each step changes a few cells
# and is timed before the next. With keep_places set, no other cell moves
proc hook_repair_setup_failing {setup_margin {keep_places 0}} {
    set repair_args {}
    if {$keep_places} {
        lappend repair_args -skip_cell_moves
    }
    repair_timing -setup -setup_margin $setup_margin -few_cells {*}$repair_args
}

# Placement and setup repair give slack beyond their target back as area
proc hook_spend_slack {} {
    set_opt_config -spend_slack 1
}

# Area that setup repair may spend for 1% of the period far from its
# target, in percent of the area
proc hook_area_per_period {percent} {
    set_opt_config -area_per_period $percent
}
