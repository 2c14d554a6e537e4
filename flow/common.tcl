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

# ----------------------------------------------------------------------------
# Ties of SRAM pins
# ----------------------------------------------------------------------------

# Pins of one SRAM that a tie of the same master holds, in runs of at most
# fanout pins and span um along the SRAM's edge, move onto one tie: the one
# nearest the middle of the run. The others are removed. The shared nets
# are kept whole from then on. Returns the count of ties removed
proc share_sram_ties {fanout span} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set removed 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach macro $macros {
        array unset pins
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
            set source [$net getFirstOutput]
            if {$source eq "NULL"} continue
            set tie [$source getInst]
            set tie_master [[$tie getMaster] getName]
            if {![string match sg13g2_tie* $tie_master]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            lappend pins($tie_master) [list $x $y $iterm $tie $source]
        }
        foreach tie_master [array names pins] {
            set run {}
            foreach pin [lsort -integer -index 0 $pins($tie_master)] {
                if {[llength $run] == $fanout
                    || ([llength $run] && [lindex $pin 0] - [lindex $run 0 0] > $span * $dbu)} {
                    incr removed [merge_tie_run $run]
                    set run {}
                }
                lappend run $pin
            }
            incr removed [merge_tie_run $run]
        }
    }
    return $removed
}

proc merge_tie_run {run} {
    if {[llength $run] < 2} {
        return 0
    }
    set keep [lindex $run [expr {[llength $run] / 2}]]
    set keep_net [[lindex $keep 4] getNet]
    foreach pin $run {
        if {$pin eq $keep} continue
        lassign $pin x y iterm tie source
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $keep_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
    }
    set_dont_touch [get_nets [$keep_net getName]]
    return [expr {[llength $run] - 1}]
}

# ----------------------------------------------------------------------------
# SRAM roles and places relative to them
# ----------------------------------------------------------------------------

# Instance of each role of MACRO_PLACEMENT: instances of one master are
# taken in name order, the first free one that matches the role's pattern.
# Every SRAM must have a role
proc macro_roles {} {
    global MACRO_PLACEMENT
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros([[$inst getMaster] getName]) [$inst getName]
        }
    }
    set roles {}
    set taken {}
    foreach {role master pattern place orientation} $MACRO_PLACEMENT {
        if {![info exists macros($master)]} {
            error "macro_roles: no instance of $master for $role"
        }
        set found ""
        foreach name [lsort $macros($master)] {
            # Escaped brackets in flat names count as plain ones
            set plain [string map {\\ ""} $name]
            if {[lsearch -exact $taken $name] < 0 && [string match $pattern $plain]} {
                set found $name
                break
            }
        }
        if {$found eq ""} {
            error "macro_roles: no free instance of $master matches $pattern for $role"
        }
        lappend taken $found
        dict set roles $role $found
    }
    foreach master [array names macros] {
        foreach name $macros($master) {
            if {[lsearch -exact $taken $name] < 0} {
                error "macro_roles: $name ($master) has no place in MACRO_PLACEMENT"
            }
        }
    }
    return $roles
}

# A coordinate written as an edge and an offset in um, such as
# carry_0.x0+17.92 or core.y1-20: x0 and y0 are the low edges, x1 and y1
# the high ones, of the core or of the placed SRAM of that role
proc anchored_coordinate {text roles} {
    if {![regexp {^([a-z_0-9]+)\.([xy][01])([-+][0-9.]+)?$} $text -> anchor edge offset]} {
        error "anchored_coordinate: cannot read $text"
    }
    set block [ord::get_db_block]
    if {$anchor eq "core"} {
        set box [$block getCoreArea]
    } elseif {[dict exists $roles $anchor]} {
        set box [[$block findInst [dict get $roles $anchor]] getBBox]
    } else {
        error "anchored_coordinate: no core or SRAM role $anchor in $text"
    }
    switch $edge {
        x0 { set value [$box xMin] }
        x1 { set value [$box xMax] }
        y0 { set value [$box yMin] }
        y1 { set value [$box yMax] }
    }
    if {$offset eq ""} {
        set offset 0
    }
    expr {$value / double([$block getDefUnits]) + $offset}
}
