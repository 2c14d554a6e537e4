# ============================================================================
# margin_gaps.tcl   Each repairing stage's wire reading against the corner's
# ============================================================================
#
# Times the final layout, one corner alone, with the wire reading of each
# repairing stage in turn: the placement estimate (detailed placement, clock
# tree), the global-route estimate (global route) and the nominal
# extraction (first timing ECO). The last reading is the corner's own
# extraction, as sign-off times it. For the worst endpoints of that last
# reading, the gap is the reading's slack less the corner's: a gap above 0
# reads the paths better than sign-off, and the stage's margin must cover
# it. Setup at the slow corner, hold at the fast one, and hold into the
# SRAMs apart.

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set corner $::env(GAP_CORNER)
set WORST_ENDPOINTS 200

if {$corner eq "slow"} {
    read_liberty $LIB_SLOW
    set suffix slow_1p08V_125C
    set property slack_max
} else {
    read_liberty $LIB_FAST
    set suffix fast_1p32V_m55C
    set property slack_min
}
foreach master $SRAM_MASTERS {
    read_liberty $SRAM_DIR/lib/${master}_$suffix.lib
}
read_db $RESULTS_DIR/final.odb
set_wire_values
set ::clock_tree_built 1
read_sdc $SDC_FUNC
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set register_pins [get_pins -of_objects [all_registers] -filter "direction == input"]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        lappend sram_pins [get_pins [$iterm getName]]
    }
}

proc slacks {pins} {
    global property
    set values {}
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
        lappend values [get_full_name $pin] $slack
    }
    return $values
}

# ----------------------------------------------------------------------------
# Readings
# ----------------------------------------------------------------------------

set readings {}

estimate_parasitics -placement
dict set readings placement [slacks [concat $register_pins $sram_pins]]

global_route
estimate_parasitics -global_routing
dict set readings global_route [slacks [concat $register_pins $sram_pins]]

read_spef $RESULTS_DIR/parasitics/final.nominal.spef
dict set readings nominal [slacks [concat $register_pins $sram_pins]]

read_spef $RESULTS_DIR/parasitics/final.$corner.spef
set reference [slacks [concat $register_pins $sram_pins]]

# ----------------------------------------------------------------------------
# Gaps
# ----------------------------------------------------------------------------

foreach {pin slack} $reference {
    set corner_slack($pin) $slack
}
set sram_names {}
foreach pin $sram_pins {
    lappend sram_names [get_full_name $pin]
}

foreach group {all sram} {
    set ordered {}
    foreach {pin slack} $reference {
        if {$group eq "sram" && [lsearch -exact $sram_names $pin] < 0} continue
        lappend ordered [list $pin $slack]
    }
    set worst [lrange [lsort -real -index 1 $ordered] 0 [expr {$WORST_ENDPOINTS - 1}]]
    if {![llength $worst]} {
        error "margin_gaps: no $group endpoint with a $property"
    }
    foreach {name values} $readings {
        array unset reading
        array set reading $values
        set gaps {}
        foreach entry $worst {
            lassign $entry pin slack
            if {![info exists reading($pin)]} {
                error "margin_gaps: $pin has no $property in the $name reading"
            }
            lappend gaps [expr {$reading($pin) - $slack}]
        }
        set gaps [lsort -real $gaps]
        set sum 0.0
        foreach gap $gaps {
            set sum [expr {$sum + $gap}]
        }
        puts [format "margin_gaps: %s %-5s %-12s %3d endpoints, worst %s %.3f ns, gap mean %+.3f max %+.3f min %+.3f" \
                  $corner $group $name [llength $gaps] $property [lindex $worst 0 1] \
                  [expr {$sum / [llength $gaps]}] [lindex $gaps end] [lindex $gaps 0]]
    }
}
