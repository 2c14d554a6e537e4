# ============================================================================
# clock_trim.tcl   Trim of the clk tree into one arrival window
# ============================================================================
#
# The tree builder balances its branches on placement estimates, which take
# no account of the detours that the routes of the gated branches make
# round the SRAMs, and its spread of about 160 ps at the slow corner widened
# to about 300 ps once routed. The repair of the routed tree evens it out
# to about 220 ps (flow/clock_eco.tcl); this trim then works on the tree's
# last five levels, on the parasitics that the caller has extracted:
#
#  - every sink's rising arrival at the slow corner, without the on-chip
#    variation derates, as the specification measures the skew; a leaf net
#    is a net of clk that drives sinks (register and SRAM clock pins);
#  - the window of the given width whose misses cost least, a late ps
#    costing LATE_WEIGHT early ones, since only a faster driver or a
#    faster branch can pull a late net in, while a slower driver or a
#    buffer delays an early one;
#  - each leaf net outside: its driver is swapped for the size of its kind
#    (inverter or buffer) whose misses, over the leaf nets that share the
#    driver's input net, cost least; an early net that no size brings in
#    gets a buffer in front of its sinks, whose delay the next round reads
#    on the new routes;
#  - for a leaf net still late, the drivers one to four levels above it,
#    counted through gates, are sized the same way, each over the leaf
#    nets behind its own input net.
#
# Drivers are sized and buffers added only inside the tree, so no register
# changes its clock gate, and the gates themselves are never touched. The
# caller places and routes the changes, and extracts again.

set CLOCK_TRIM_LATE_WEIGHT 4.0
set CLOCK_TRIM_LEVELS      4

proc clock_trim_is_driver {master} {
    return [regexp {^sg13g2_(inv|buf)_\d+$} $master]
}

# Leaf nets of the clock, with their sink pins
proc clock_trim_sinks {clock} {
    set leaves [dict create]
    set pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK] \
                  [get_pins -hierarchical */B_CLK]]
    foreach pin $pins {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst ref_name] eq $::CLOCK_GATE_CELL} continue
        set clocks [get_property $pin clocks]
        if {[lsearch [get_property $clocks full_name] $clock] < 0} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend leaves $net $pin
    }
    return $leaves
}

proc clock_trim_range {pins} {
    set low  1e9
    set high -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}

# Cost in ps of a range against the window
proc clock_trim_miss {range low high} {
    lassign $range first last
    return [expr {1000.0 * (max(0.0, $low - $first)
                            + $::CLOCK_TRIM_LATE_WEIGHT * max(0.0, $last - $high))}]
}

proc clock_trim_cost {nets low high} {
    set cost 0.0
    foreach net $nets {
        set cost [expr {$cost + [clock_trim_miss [clock_trim_range [dict get $::clock_trim_leaves $net]] $low $high]}]
    }
    return $cost
}

# Driver cell of a net, and the net on the driver's clock input
proc clock_trim_driver {net} {
    set pin [get_pins -of_objects [get_nets $net] -filter "direction==output"]
    if {$pin eq ""} {
        return {}
    }
    return [get_cells -of_objects $pin]
}

proc clock_trim_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] in {A CLK}} {
            return [get_full_name [get_nets -of_objects $pin]]
        }
    }
    return {}
}

# Leaf nets behind a net, through buffers, inverters and gates
proc clock_trim_below {net} {
    if {[info exists ::clock_trim_below_cache($net)]} {
        return $::clock_trim_below_cache($net)
    }
    if {[dict exists $::clock_trim_leaves $net]} {
        set ::clock_trim_below_cache($net) [list $net]
        return [list $net]
    }
    set found {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        foreach out [get_pins -of_objects $cell -filter "direction==output"] {
            set next [get_nets -of_objects $out]
            if {$next ne ""} {
                lappend found {*}[clock_trim_below [get_full_name $next]]
            }
        }
    }
    set ::clock_trim_below_cache($net) $found
    return $found
}

proc clock_trim_sizes {master} {
    if {![regexp {^(sg13g2_(inv|buf))_\d+$} $master -> family]} {
        return {}
    }
    set sizes {}
    foreach drive {1 2 4 8 16} {
        lappend sizes ${family}_$drive
    }
    return $sizes
}

# Size of a driver whose misses over the given leaf nets cost least, with
# the distance of one net from the window's middle as the tie-break
proc clock_trim_size {driver scope focus low high} {
    set master [get_property $driver ref_name]
    set middle [expr {($low + $high) / 2.0}]
    set best_master $master
    set best_cost 1e18
    foreach size [clock_trim_sizes $master] {
        replace_cell $driver $size
        set range [clock_trim_range [dict get $::clock_trim_leaves $focus]]
        set cost [expr {[clock_trim_cost $scope $low $high]
                        + 0.01 * abs(([lindex $range 0] + [lindex $range 1]) / 2.0 - $middle) * 1000.0}]
        if {$cost < $best_cost - 1e-6} {
            set best_cost $cost
            set best_master $size
        }
    }
    replace_cell $driver $best_master
    return [expr {$best_master ne $master}]
}

proc clock_trim_round {clock width buffer_cell round} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set ::clock_trim_leaves [clock_trim_sinks $clock]
    array unset ::clock_trim_below_cache

    # Window
    set ranges [dict create]
    set starts {}
    set all_low 1e9
    set all_high -1e9
    dict for {net pins} $::clock_trim_leaves {
        set range [clock_trim_range $pins]
        dict set ranges $net $range
        lappend starts [lindex $range 0] [expr {[lindex $range 1] - $width}]
        set all_low  [expr {min($all_low, [lindex $range 0])}]
        set all_high [expr {max($all_high, [lindex $range 1])}]
    }
    set low 0
    set best 1e18
    foreach start [lsort -real -unique $starts] {
        if {$start < $all_low - 1e-9 || $start + $width > $all_high + $width} continue
        set cost 0.0
        dict for {net range} $ranges {
            set cost [expr {$cost + [clock_trim_miss $range $start [expr {$start + $width}]]}]
        }
        if {$cost < $best} {
            set best $cost
            set low $start
        }
    }
    set high [expr {$low + $width}]
    set early {}
    set late {}
    dict for {net range} $ranges {
        if {[lindex $range 0] < $low - 1e-6} {
            lappend early $net
        } elseif {[lindex $range 1] > $high + 1e-6} {
            lappend late $net
        }
    }
    puts [format "clock_trim: round %d, %s spread %.3f ns over %d leaf nets; window %.3f to %.3f ns, %d nets early and %d late" \
              $round $clock [expr {$all_high - $all_low}] [dict size $ranges] $low $high [llength $early] [llength $late]]
    if {![llength $early] && ![llength $late]} {
        return 0
    }

    # Leaf level
    set sized 0
    set buffered 0
    foreach net [concat $late $early] {
        set driver [clock_trim_driver $net]
        set master [get_property $driver ref_name]
        if {[clock_trim_is_driver $master]} {
            set parent [clock_trim_input $driver]
            set scope [clock_trim_below $parent]
            incr sized [clock_trim_size $driver $scope $net $low $high]
        }
        set range [clock_trim_range [dict get $::clock_trim_leaves $net]]
        if {[lindex $range 0] < $low - 1e-6 && [lindex $range 1] < $high - 0.02} {
            set pins [dict get $::clock_trim_leaves $net]
            set sum_x 0.0
            set sum_y 0.0
            set loads {}
            # At the pins themselves: an SRAM's clock pin lies on its edge,
            # far from the middle of the macro, and a buffer put there was
            # legalized away from both ends of its net, which in one trial
            # left a gate driving 0.18 pF and a sink 1.2 ns late
            foreach pin $pins {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
                if {!$found} {
                    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
                    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                }
                set sum_x [expr {$sum_x + $pin_x}]
                set sum_y [expr {$sum_y + $pin_y}]
                lappend loads [get_full_name $pin]
            }
            set x [expr {$sum_x / [llength $pins] / $dbu}]
            set y [expr {$sum_y / [llength $pins] / $dbu}]
            set name "clock_trim_${round}_[incr ::clock_trim_count]"
            insert_buffer -load_pins [get_pins $loads] -buffer_cell $buffer_cell -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net
            incr buffered
        }
    }

    # One to four levels up, for the nets still late: the driver that
    # feeds the late net's branch is sized over the leaf nets behind the
    # net one level above it
    set upper 0
    for {set level 1} {$level <= $::CLOCK_TRIM_LEVELS} {incr level} {
        array unset ::clock_trim_below_cache
        set ::clock_trim_leaves [clock_trim_sinks $clock]
        set drivers {}
        foreach net $late {
            if {![dict exists $::clock_trim_leaves $net]} continue
            set range [clock_trim_range [dict get $::clock_trim_leaves $net]]
            if {[lindex $range 1] <= $high + 1e-6} continue
            # Up through inverters, buffers and gates alike; only the
            # inverters and buffers are sized
            set branch $net
            for {set up 0} {$up < $level && $branch ne ""} {incr up} {
                set cell [clock_trim_driver $branch]
                if {$cell eq ""} {
                    set branch ""
                    break
                }
                set branch [clock_trim_input $cell]
            }
            if {$branch eq ""} continue
            set cell [clock_trim_driver $branch]
            if {$cell eq "" || ![clock_trim_is_driver [get_property $cell ref_name]]} continue
            set name [get_full_name $cell]
            if {[dict exists $drivers $name]} continue
            dict set drivers $name [list $cell $net]
        }
        dict for {name entry} $drivers {
            lassign $entry cell net
            set above [clock_trim_input $cell]
            if {$above eq ""} continue
            incr upper [clock_trim_size $cell [clock_trim_below $above] $net $low $high]
        }
    }
    puts "clock_trim: round $round sized $sized leaf drivers and $upper drivers above them, and buffered $buffered early leaf nets"
    return [expr {$sized + $buffered + $upper}]
}
