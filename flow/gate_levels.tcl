# ============================================================================
# gate_levels.tcl   Second clock gate level for sinks without a gate
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage place_global

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set gate_master [$db findMaster $CLOCK_GATE_CELL]
set tie_master  [$db findMaster $LEVEL_GATE_TIE]
set enable_net  [[$block findBTerm scan_en] getNet]

proc is_gate {inst} {
    global CLOCK_GATE_CELL
    return [expr {[[$inst getMaster] getName] eq $CLOCK_GATE_CELL}]
}

proc gate_output {inst} {
    return [[$inst findITerm GCLK] getNet]
}

# ----------------------------------------------------------------------------
# Unit gates
# ----------------------------------------------------------------------------

# Every sink of clk must see exactly two gates: the unit gate of the RTL,
# then a gate of its own group. The root net reaches only unit gates
set root_net [[$block findBTerm $LEVEL_CLOCK] getNet]
set unit_gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![is_gate $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
        error "gate_levels: [$inst getName]/[[$iterm getMTerm] getName] sits on $LEVEL_CLOCK ahead of the unit gates"
    }
    if {![string match $UNIT_GATE_PATTERN [$inst getName]]} {
        error "gate_levels: [$inst getName] on $LEVEL_CLOCK is not a unit gate"
    }
    lappend unit_gates $inst
}
if {[llength $unit_gates] != $UNIT_GATE_COUNT} {
    error "gate_levels: [llength $unit_gates] unit gates on $LEVEL_CLOCK, expected $UNIT_GATE_COUNT"
}

# ----------------------------------------------------------------------------
# Groups by place
# ----------------------------------------------------------------------------

# Sinks straight behind a unit gate are split across the longer side of
# their spread, in parts sized for full groups, until a group holds at most
# LEVEL_GROUP_SIZE, so that each group's gate stands among its sinks
proc sink_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc split_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $index [lsort -dictionary -index 3 $sinks]]
    set count [expr {([llength $sorted] + $limit - 1) / $limit}]
    set half [expr {round([llength $sorted] * ($count / 2) / double($count))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

set added 0
set tie_area 0.0
foreach unit $unit_gates {
    set unit_net [gate_output $unit]
    set sinks {}
    set fine 0
    foreach iterm [$unit_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            incr fine
            continue
        }
        lassign [sink_place $iterm] x y
        lappend sinks [list $iterm $x $y "[$inst getName]/[[$iterm getMTerm] getName]"]
    }

    # Each SRAM's clock pins get an always-open gate of their own beside
    # them. Its capture registers may stand hundreds of um from its clock
    # pin, and the tree builder balances the gate against the others
    set groups {}
    set macro_pins {}
    set flops {}
    foreach sink $sinks {
        if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
            dict lappend macro_pins [[[lindex $sink 0] getInst] getName] $sink
        } else {
            lappend flops $sink
        }
    }
    dict for {macro pins} $macro_pins {
        lappend groups $pins
    }
    set groups [concat $groups [split_groups $flops $LEVEL_GROUP_SIZE]]

    set number 0
    foreach group $groups {
        set name [string map {. _} [$unit getName]]_level_$number
        incr number
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set x [expr {round($sum_x / [llength $group])}]
        set y [expr {round($sum_y / [llength $group])}]

        set gate [odb::dbInst_create $block $gate_master $name]
        set tie  [odb::dbInst_create $block $tie_master ${name}_tie]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        $tie setLocation [expr {$x + [$gate_master getWidth]}] $y
        $tie setPlacementStatus PLACED

        set high_net  [odb::dbNet_create $block ${name}_enable]
        set gated_net [odb::dbNet_create $block ${name}_clk]
        $gated_net setSigType CLOCK
        [$tie findITerm $LEVEL_GATE_TIE_PIN] connect $high_net
        [$gate findITerm GATE] connect $high_net
        [$gate findITerm SCE] connect $enable_net
        [$gate findITerm CLK] connect $unit_net
        [$gate findITerm GCLK] connect $gated_net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $gated_net
        }
        $gate setDoNotTouch 1
        $tie setDoNotTouch 1
        incr added
        set tie_area [expr {$tie_area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
    }
    puts "gate_levels: [$unit getName]: $fine inferred gates, [llength $sinks] sinks in $number groups"
}
connect_supplies
puts "gate_levels: $added always-on gates added with their tie cells"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Two gates between the root and every sink, and every test enable on
# scan_en, through the buffers and inverter pairs that repair put on it
proc on_scan_enable {net} {
    set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
    set inverted 0
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq $port_net} {
            return [expr {!$inverted}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc gate_depth {net depth} {
    global CLOCK_GATE_CELL
    set bad 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $CLOCK_GATE_CELL} {
            if {![on_scan_enable [[$inst findITerm SCE] getNet]]} {
                puts "gate_levels: [$inst getName] has its test enable off scan_en"
                incr bad
            }
            incr bad [gate_depth [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
        } elseif {$depth != 2} {
            puts "gate_levels: [$inst getName]/[[$iterm getMTerm] getName] behind $depth gates"
            incr bad
        }
    }
    return $bad
}
set bad [gate_depth $root_net 0]
if {$bad} {
    error "gate_levels: $bad sinks or gates break the two levels"
}

save_stage gate_levels
