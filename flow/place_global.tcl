# ============================================================================
# place_global.tcl   Timing-driven global placement
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage pdn

# The shift enable stays free in the flow, so its tree is built and its
# paths are timed like the others
unset_case_analysis [get_ports scan_en]

set_dont_use $DONT_USE_CELLS

# Setup repair gives the slack beyond its target back as area, here and in
# every later stage, since the database keeps the settings. With no repair
# kept in global placement, detailed placement starts 4 to 4.5 ns short of
# the clock, where the repair prices 1% of the period at 1.2% of the area
# by default; at 0.5% its placement ended 11,000 um2 smaller on the same
# trial outline, with the same slack
hook_spend_slack
hook_area_per_period $AREA_PER_PERIOD

# Scan data pins stay open until the chains are stitched
check_constraints */$SCAN_DATA_PIN

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Synthesis buffers its nets before any cell has a place. They are taken
# out, and the repair after placement buffers by the cells' places, which
# saved 24,000 um2 of cells at the detailed placement of the first layout
# with unit regions
remove_buffers

# Every port that switches gets its own buffer. The scan data ports get
# theirs at the stitch
buffer_ports -inputs  -buffer_cell $PORT_BUFFER
buffer_ports -outputs -buffer_cell $PORT_BUFFER

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Named cells by unit; any other named cell is a bound of the search
set frontier {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^_[0-9]+_$} $name]} continue
    set unit($inst) other
    foreach {region pattern members phase boxes} $PLACE_REGIONS {
        if {[string match $pattern $name]} {
            set unit($inst) $region
            if {$members eq "fan_in"} {
                lappend frontier $inst
            }
            break
        }
    }
}

# Backwards from the named cells of these units at once, one level a round,
# so that an unnamed cell joins the unit of the nearest named cell that it
# drives
while {[llength $frontier]} {
    set following {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [info exists searched($net)]} continue
            set searched($net) 1
            set source [$net getFirstOutput]
            if {$source eq "NULL"} continue
            set driver [$source getInst]
            if {[info exists unit($driver)] || [[$driver getMaster] isBlock]} continue
            set unit($driver) $unit($inst)
            lappend following $driver
        }
    }
    set frontier $following
}

# Boxes from the placed SRAMs, each inside the core
set roles [macro_roles]
set core  [$block getCoreArea]
set listing [open $REPORTS_DIR/place_regions.txt w]
set groups {}
foreach {region pattern members phase boxes} $PLACE_REGIONS {
    set db_region [odb::dbRegion_create $block $region]
    set area 0.0
    foreach box $boxes {
        set coordinates {}
        foreach text $box {
            lappend coordinates [anchored_coordinate $text $roles]
        }
        lassign $coordinates x0 y0 x1 y1
        if {$x0 >= $x1 || $y0 >= $y1
            || round($x0 * $dbu) < [$core xMin] || round($x1 * $dbu) > [$core xMax]
            || round($y0 * $dbu) < [$core yMin] || round($y1 * $dbu) > [$core yMax]} {
            error [format "place: region %s box %.2f %.2f %.2f %.2f is empty or leaves the core" \
                       $region $x0 $y0 $x1 $y1]
        }
        puts $listing [format "%s %.2f %.2f %.2f %.2f" $region $x0 $y0 $x1 $y1]
        odb::dbBox_create $db_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $db_region $region]
    set members 0
    set cell_area 0.0
    foreach inst [array names unit] {
        if {$unit($inst) ne $region} continue
        $group addInst $inst
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr members
    }
    lappend groups $phase $group $db_region
    puts [format "place: region %-8s %6d cells, %8.0f um2 of cells in %8.0f um2, %.0f%%" \
              $region $members $cell_area $area [expr {100.0 * $cell_area / $area}]]
}
close $listing

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# The outer SRAM of each east stack sends its wires out of the west end of
# its channel and along the west side of the inner SRAM to the lanes. Soft
# blockages keep cells off that side, from the channel's far edge to the
# inner SRAM's pin keep-out, so that its tracks stay free for those wires
set mouth_depth [expr {round($MOUTH_DEPTH * $dbu)}]
set halo        [expr {round($MACRO_HALO_OTHER * $dbu)}]
set pin_halo    [expr {round($MACRO_HALO_PINS * $dbu)}]
foreach {outer_pattern inner_pattern} $CHANNEL_STACKS {
    set outer ""
    set inner ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ ""} [$inst getName]]
        if {[string match $outer_pattern $name]} {
            set outer $inst
        }
        if {[string match $inner_pattern $name]} {
            set inner $inst
        }
    }
    if {$outer eq "" || $inner eq ""} {
        error "place: no SRAM stack $outer_pattern over $inner_pattern"
    }
    set outer_box [$outer getBBox]
    set inner_box [$inner getBBox]
    set x1 [expr {[$inner_box xMin] - $halo}]
    set x0 [expr {$x1 - $mouth_depth}]
    if {[$inner getOrient] eq "R0"} {
        set y0 [expr {[$inner_box yMin] - $pin_halo}]
        set y1 [$outer_box yMin]
    } else {
        set y0 [$outer_box yMax]
        set y1 [expr {[$inner_box yMax] + $pin_halo}]
    }
    set mouth [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $mouth setSoft
    puts [format "place: soft blockage %.1f %.1f %.1f %.1f west of [$inner getName]" \
              [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
              [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY \
    -routability_target_rc_metric $PLACE_ROUTE_TARGET -random_seed $PLACE_SEED \
    -keep_resize_below_overflow $PLACE_KEEP_REPAIR_OVERFLOW

# The lanes' regions are lifted and the placement settles from where it
# stands, so that the logic between the units can mix at their borders.
# The history file keeps its region until the end of placement, and no
# region stays after it: repair, clock and hold cells join no group, and
# the legalizer would move them out of a region
foreach {phase group db_region} $groups {
    if {$phase eq "first"} {
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $db_region
    }
}
global_placement -incremental -timing_driven -routability_driven -density $PLACE_DENSITY \
    -routability_target_rc_metric $PLACE_ROUTE_TARGET -random_seed $PLACE_SEED \
    -keep_resize_below_overflow $PLACE_KEEP_REPAIR_OVERFLOW
foreach {phase group db_region} $groups {
    if {$phase eq "whole"} {
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $db_region
    }
}

# ----------------------------------------------------------------------------
# Design rules, once the placement has settled
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# The repair gives every constant SRAM pin a tie of its own, 1,430 ties in
# the first trial without kept placement repairs. Pins of one SRAM share a
# tie in runs along its edge, within the kit's fanout limit
set shared [share_sram_ties $TIE_FANOUT $TIE_SPAN]
puts "place: $shared SRAM pin ties removed, their pins share neighbours' ties"

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 > $REPORTS_DIR/place_global_setup.rpt
check_macros
check_supplies

save_stage place_global
