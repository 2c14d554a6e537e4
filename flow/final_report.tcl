# ============================================================================
# final_report.tcl   Figures of the final layout for the project's checks
# ============================================================================
#
# Reads the final database with the extraction of each corner and writes:
#   history_file.rpt            the history file's cells and area by class
#   final_history_read_*.rpt    its read paths at the slow corner, to the
#                               lane operand registers and to the carry gather
#   final_path_groups.rpt       worst path of each lane stage and other groups
#   final_clock_latency.rpt     insertion delay of each clock at each corner,
#                               in the functional and the shift mode

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

load_corner_stage final
foreach corner {slow fast} {
    read_spef -corner $corner $RESULTS_DIR/parasitics/final.$corner.spef
}

# ----------------------------------------------------------------------------
# History file by class
# ----------------------------------------------------------------------------

# Synthesis keeps the history file's border and writes every cell of it,
# storage flops, write and read muxes and their decoders, under its instance
# path. Cells that the layout flow adds (repair buffers, hold buffers) carry
# names of their own: they are counted when they sit on the file's nets
set HISTORY_PREFIX u_predictor.u_history.
set REPAIR_MASTERS {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set SCAN_PINS      {SCD SCE}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc in_history {inst} {
    string match "$::HISTORY_PREFIX*" [$inst getName]
}

proc is_repair_cell {inst} {
    if {[in_history $inst]} {
        return 0
    }
    set name [[$inst getMaster] getName]
    foreach pattern $::REPAIR_MASTERS {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    if {[$net getSigType] ne "SIGNAL"} {
        return ""
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set net [signal_net $iterm]
        if {$net ne ""} {
            lappend nets $net
        }
    }
    return $nets
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [signal_net $iterm]
        if {$net ne ""} {
            lappend nets $net
        }
    }
    return $nets
}

# Repair cells on the file's nets: buffers and inverters whose input comes,
# through other such cells, from a history cell, or whose output reaches one
array set repair {}
set queue {}
foreach inst [$block getInsts] {
    if {![in_history $inst]} continue
    foreach net [concat [input_nets $inst] [output_nets $inst]] {
        lappend queue $net
    }
}
array set seen_net {}
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set key [$net getId]
    if {[info exists seen_net($key)]} continue
    set seen_net($key) 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_repair_cell $inst]} continue
        set id [$inst getId]
        if {[info exists repair($id)]} continue
        # A buffer counts if the history file drives it or it feeds the file
        set driver [net_driver $net]
        set touches 0
        if {[$iterm isInputSignal] && $driver ne "" && ([in_history $driver] || [info exists repair([$driver getId])])} {
            set touches 1
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set other [$load getInst]
                if {[$load isInputSignal] && [in_history $other]} {
                    set touches 1
                }
            }
        }
        if {!$touches} continue
        set repair($id) $inst
        foreach next [concat [input_nets $inst] [output_nets $inst]] {
            lappend queue $next
        }
    }
}

# Backward cone through history logic and repair cells, up to storage flops
proc cone {start_nets} {
    array set found {}
    array set seen {}
    set queue $start_nets
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set key [$net getId]
        if {[info exists seen($key)]} continue
        set seen($key) 1
        set driver [net_driver $net]
        if {$driver eq ""} continue
        if {[[$driver getMaster] isSequential]} continue
        if {![in_history $driver] && ![info exists ::repair([$driver getId])]} continue
        set found([$driver getId]) 1
        foreach next [input_nets $driver] {
            lappend queue $next
        }
    }
    return [array names found]
}

# Write side: the data and load inputs of the storage flops
set flops {}
set write_starts {}
foreach inst [$block getInsts] {
    if {![in_history $inst]} continue
    if {![[$inst getMaster] isSequential]} continue
    lappend flops $inst
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in $SCAN_PINS || $pin eq "RESET_B"} continue
        set net [signal_net $iterm]
        if {$net ne ""} {
            lappend write_starts $net
        }
    }
}

# Read side: nets that leave the file, to an input of a cell outside it that
# is not a scan input of the next flop in a chain
set read_starts {}
foreach inst [$block getInsts] {
    if {![in_history $inst] && ![info exists repair([$inst getId])]} continue
    foreach net [output_nets $inst] {
        foreach load [$net getITerms] {
            set other [$load getInst]
            if {![$load isInputSignal]} continue
            if {[in_history $other] || [info exists repair([$other getId])]} continue
            if {[[$load getMTerm] getName] in $SCAN_PINS} continue
            lappend read_starts $net
            break
        }
    }
}

array set write_cone {}
foreach id [cone $write_starts] {
    set write_cone($id) 1
}
array set read_cone {}
foreach id [cone $read_starts] {
    set read_cone($id) 1
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set classes {storage_flops write_muxes read_muxes shared_decode tie_cells unclassified repair_buffers}
foreach class $classes {
    set count($class) 0
    set area($class)  0.0
}
proc add_to {class inst} {
    incr ::count($class)
    set ::area($class) [expr {$::area($class) + [area_of $inst]}]
}

foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[info exists repair($id)]} {
        add_to repair_buffers $inst
        continue
    }
    if {![in_history $inst]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[[$inst getMaster] isSequential]} {
        add_to storage_flops $inst
    } elseif {[info exists write_cone($id)] && [info exists read_cone($id)]} {
        add_to shared_decode $inst
    } elseif {[info exists write_cone($id)]} {
        add_to write_muxes $inst
    } elseif {[info exists read_cone($id)]} {
        add_to read_muxes $inst
    } elseif {![llength [input_nets $inst]]} {
        add_to tie_cells $inst
    } else {
        add_to unclassified $inst
    }
}

set out [open $REPORTS_DIR/history_file.rpt w]
puts $out "history file: cells of the final layout by class, instance path $HISTORY_PREFIX"
puts $out [format "%-16s %8s %12s" class cells area_um2]
set total_cells 0
set total_area  0.0
foreach class $classes {
    puts $out [format "%-16s %8d %12.1f" $class $count($class) $area($class)]
    incr total_cells $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
puts $out [format "%-16s %8d %12.1f" total $total_cells $total_area]
close $out
puts "final_report: history file $total_cells cells, [format %.1f $total_area] um2"

# Read paths from the storage flops at the slow corner: the lanes' operand
# registers and the carry gather word take them apart
set history_registers [get_cells "${HISTORY_PREFIX}entry*"]
report_checks -from $history_registers -to [get_cells {u_predictor.g_lane*}] \
    -corner slow -path_delay max -digits 3 > $REPORTS_DIR/final_history_read_lanes.rpt
report_checks -from $history_registers -to [get_cells {u_predictor.carry_word*}] \
    -corner slow -path_delay max -digits 3 > $REPORTS_DIR/final_history_read_gather.rpt

# ----------------------------------------------------------------------------
# Path groups and clock latency; the worst paths of each corner come from
# flow/final_paths.tcl, one corner a session
# ----------------------------------------------------------------------------

# Worst path of each lane stage and the other named groups
source flow/path_groups.tcl
report_path_groups $REPORTS_DIR/final_path_groups.rpt $REPORTS_DIR/final_path_groups_full.rpt {-corner slow}

# Earliest and latest arrival at the register and SRAM clock pins, without
# the on-chip variation derates, so that the spread is that of the trees
proc report_latency {mode} {
    global REPORTS_DIR
    unset_timing_derate
    foreach corner {slow fast} {
        foreach clock {clk reg_clk} {
            set out [open $REPORTS_DIR/final_clock_latency.rpt a]
            puts $out "mode $mode, corner $corner, clock $clock:"
            close $out
            report_clock_latency -clock [get_clocks $clock] -corner $corner -include_internal_latency \
                -digits 3 >> $REPORTS_DIR/final_clock_latency.rpt
        }
    }
}

file delete $REPORTS_DIR/final_clock_latency.rpt
report_latency func

# Shift mode in the same session. Its constraints define clocks of the
# same names, so the functional clocks are deleted first, with the delays
# and uncertainties that refer to them. The case values of the shift
# constraints replace the functional ones, and the functional exceptions
# that remain do not change a clock's latency
delete_clock [all_clocks]
read_sdc $SDC_SHIFT
set_propagated_clock [all_clocks]
report_latency shift
