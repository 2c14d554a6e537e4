# ============================================================================
# common.tcl   Shared steps of the physical flow stages
# ============================================================================

set RESULTS_DIR [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/hsd"}]
set REPORTS_DIR [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "$RESULTS_DIR/reports"}]
file mkdir $RESULTS_DIR $REPORTS_DIR

set_thread_count $NUM_CORES

# The place-and-route tool's own commands, by the names that the stages call
source tools/layout_hooks.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_liberties {} {
    global LIB_SLOW SRAM_DIR SRAM_MASTERS
    read_liberty $LIB_SLOW
    foreach master $SRAM_MASTERS {
        read_liberty $SRAM_DIR/lib/${master}_slow_1p08V_125C.lib
    }
}

proc read_libraries {} {
    global TECH_LEF SC_LEF SRAM_DIR SRAM_MASTERS
    read_lef $TECH_LEF
    read_lef $SC_LEF
    foreach master $SRAM_MASTERS {
        read_lef $SRAM_DIR/lef/$master.lef
    }
    read_liberties
}

proc set_wire_values {} {
    global PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER VIA_RESISTANCE
    source $PLATFORM_DIR/setRC.tcl

    # The platform's RC script gives the via cuts a tenth of the technology
    # LEF's resistance, which made routed slack 0.5 ns too hopeful on the
    # decoder loop, so the LEF's figures are put back (kilohm per cut)
    foreach {via ohms} $VIA_RESISTANCE {
        set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
    }
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc load_stage {name {sdc ""}} {
    global RESULTS_DIR SDC_FUNC
    read_liberties
    read_db $RESULTS_DIR/$name.odb
    if {$sdc eq ""} {
        set sdc $SDC_FUNC
    }
    read_sdc $sdc
    set_wire_values
}

proc save_stage {name} {
    global RESULTS_DIR
    write_db  $RESULTS_DIR/$name.odb
    write_def $RESULTS_DIR/$name.def
    write_verilog $RESULTS_DIR/$name.v
}

# Cells and SRAMs on the two supplies
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$}       -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# ----------------------------------------------------------------------------
# Checks that stop the flow
# ----------------------------------------------------------------------------

# Every SRAM inside the core, in a plain poly orientation, apart from the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            error "macro $name is turned to [$inst getOrient]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "check: [expr {[llength $boxes] / 5}] macros legal"
}

# Every supply pin of every instance on VDD or VSS
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
                }
            }
        }
    }
    if {$open} {
        error "check: $open supply pins unconnected"
    }
    puts "check: every supply pin connected"
}

# No endpoint without a check, no port without a delay, no loop. Listed
# names may stand in a warning (asynchronous inputs, open scan pins)
proc check_constraints {{allowed {}}} {
    global REPORTS_DIR
    set report $REPORTS_DIR/check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -no_clock -loops -generated_clocks > $report
    set file [open $report]
    set text [read $file]
    close $file
    set gaps {}
    set heading ""
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {![string match " *" $line]} {
            set heading $line
            continue
        }
        set name [string trim $line]
        set listed 0
        foreach pattern $allowed {
            if {[string match $pattern $name]} {
                set listed 1
            }
        }
        if {!$listed} {
            lappend gaps "$heading $name"
        }
    }
    if {[llength $gaps]} {
        puts [join [lrange $gaps 0 20] "\n"]
        error "check: the constraints leave [llength $gaps] gaps, see $report"
    }
    puts "check: constraints complete"
}
