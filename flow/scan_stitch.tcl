# ============================================================================
# scan_stitch.tcl   Scan chains stitched by placed location
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage spares
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

# Spare flops keep their plain master, so they join no chain
set scan_masters {}
foreach {plain scan} $SCAN_CELLS {
    lappend scan_masters $scan
}

set domains {clk reg_clk}
foreach clock $domains {
    set members($clock) {}
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $register]]
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend members($clock) $inst
            set domain_of([$inst getName]) $clock
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![info exists domain_of([$inst getName])]} {
        error "scan: [$inst getName] is on neither clock"
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc first_stage {inst} {
    global SYNC_FIRST_STAGE
    foreach pattern $SYNC_FIRST_STAGE {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Bands from north to south, each run west along its upper half and back
# east along its lower half, so that both ends face the scan pins. The
# first bands take one flop more where the count does not divide evenly,
# so the chains differ by one flop at most
proc order_chains {insts count} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend keyed [list $inst $x $y]
    }
    set keyed [lsort -integer -decreasing -index 2 $keyed]
    set size  [expr {[llength $keyed] / $count}]
    set extra [expr {[llength $keyed] % $count}]
    set start 0
    set chains {}
    for {set band 0} {$band < $count} {incr band} {
        set length [expr {$size + ($band < $extra)}]
        set part   [lrange $keyed $start [expr {$start + $length - 1}]]
        incr start $length
        set half  [expr {[llength $part] / 2}]
        set upper [lsort -integer -decreasing -index 1 [lrange $part 0 [expr {$half - 1}]]]
        set lower [lsort -integer -increasing -index 1 [lrange $part $half end]]
        set chain [lmap item [concat $upper $lower] { lindex $item 0 }]

        # A synchronizer's first stage never drives a scan output
        for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
            if {![first_stage [lindex $chain $at]]} break
        }
        if {$at < 0} {
            error "scan: a chain holds only first stages of synchronizers"
        }
        set last  [lindex $chain $at]
        set chain [concat [lreplace $chain $at $at] [list $last]]
        lappend chains $chain
    }
    return $chains
}

set core_chains [expr {$SCAN_CHAINS - $SCAN_REGISTER_CHAINS}]
set chains [concat [order_chains $members(clk) $core_chains] \
                   [order_chains $members(reg_clk) $SCAN_REGISTER_CHAINS]]
set chain_clocks [concat [lrepeat $core_chains clk] [lrepeat $SCAN_REGISTER_CHAINS reg_clk]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster $PORT_BUFFER]

proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    set net  [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    global block
    set iterm [$inst findITerm Q]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst other} {
    lassign [centre $other] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Buffers, inverters and ties that drove only the old constant
proc remove_dead {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} return
        set driver ""
        set loads  0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} return
        if {![regexp {^sg13g2_(buf|inv|tie)} [[$driver getMaster] getName]]} return
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set report [open $REPORTS_DIR/scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s  %-40s %s" chain clock flops first last]

set index 0
foreach chain $chains clock $chain_clocks {
    # Scan input through its own buffer
    set in_port   [$block findBTerm "scan_in\[$index\]"]
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$in_buffer findITerm A] connect [port_net "scan_in\[$index\]"]
    set previous  [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$in_buffer findITerm X] connect $previous
    place_near $in_buffer [lindex $chain 0]

    # Timing repair would take a port buffer out as a spare, and leave the
    # port on a flop's scan pin
    $in_buffer setDoNotTouch 1

    foreach inst $chain {
        [$inst findITerm $SCAN_DATA_PIN] connect $previous
        set previous [output_net $inst]
    }

    # Scan output, taken off its constant
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net  [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        remove_dead $old_net
    }
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$out_buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block "scan_out_buffered_$index"]
    [$out_buffer findITerm X] connect $out_net
    $out_port connect $out_net
    place_near $out_buffer [lindex $chain end]
    $out_buffer setDoNotTouch 1

    puts $report [format "%-6d %-8s %6d  %-40s %s" $index $clock [llength $chain] \
                      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

puts "scan: [llength $chains] chains stitched, see $REPORTS_DIR/scan_chains.rpt"

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

connect_supplies
check_supplies
check_constraints

save_stage scan_stitch
