# ============================================================================
# eco1.tcl   ECO 1 on the routed database of release 1.0
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set ROUTE_THREADS      8
set_thread_count $ROUTE_THREADS

set start_dir $::env(ECO_START)
set plan_file $::env(ECO_PLAN)

read_corner_liberties
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_sdc $SDC_FUNC
set_propagated_clock [all_clocks]
set_wire_values
unset_case_analysis [get_ports scan_en]
set_dont_use $DONT_USE_CELLS

# Each corner's extraction of the start database; the nets that the ECO
# makes or changes are estimated from the incremental global route
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/parasitics/final.$corner.spef
}

set block [ord::get_db_block]
set db    [ord::get_db]
source $plan_file
set log   [open $REPORTS_DIR/eco1_changes.rpt w]

report_corners eco1_start

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every cell of release 1.0 keeps its place: all are locked around each
# legalization and put back to their own status after it
set frozen_status {}
set frozen_place {}
foreach inst [$block getInsts] {
    dict set frozen_status [$inst getName] [$inst getPlacementStatus]
    dict set frozen_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc lock_frozen {} {
    global block frozen_status
    foreach inst [$block getInsts] {
        if {[dict exists $frozen_status [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_frozen {} {
    global block frozen_status
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $frozen_status $name] && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus [dict get $frozen_status $name]
        }
    }
}

# Repair can nudge a locked cell while it makes room; each frozen cell is
# put back, and the new cells are legalized around them once more
proc restore_frozen {} {
    global block frozen_place
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $frozen_place $name]} continue
        lassign [dict get $frozen_place $name] x y orient
        lassign [$inst getLocation] at_x at_y
        if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation $x $y
            incr restored
        }
    }
    return $restored
}

proc legalize_new {} {
    lock_frozen
    detailed_placement
    unlock_frozen
    set restored [restore_frozen]
    if {$restored} {
        puts "eco1: $restored frozen cells put back in their places"
        lock_frozen
        detailed_placement
        unlock_frozen
        if {[restore_frozen]} {
            error "eco1: legalization moves frozen cells"
        }
    }
    check_placement -verbose
}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name in the database"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# A net and every net behind buffers on it, each with its driver's place
proc buffered_copies {net} {
    set copies {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [driver_of $current]
        if {$driver ne "NULL"} {
            lappend copies $current {*}[centre [$driver getInst]]
        } else {
            lassign [[lindex [$current getBTerms] 0] getFirstPinLocation] ok x y
            lappend copies $current $x $y
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getType] ne "CORE"} continue
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            }
        }
    }
    return $copies
}

# ----------------------------------------------------------------------------
# Partners of the boundary nets
# ----------------------------------------------------------------------------

# Each boundary net of the plan has one or more partner nets in the
# database: the register or macro pin's net with its buffered copies, a
# port's nets behind its buffer, or the input nets of the unchanged
# registers that read the same net. A new pin takes the nearest partner
set new_nets {}
set net_count 0

proc new_net {name} {
    global block new_nets net_count
    if {![dict exists $new_nets $name]} {
        incr net_count
        dict set new_nets $name [odb::dbNet_create $block "eco1_net_$net_count"]
    }
    dict get $new_nets $name
}

set partner_cache {}

proc partners {ref} {
    global block partner_cache
    set key $ref
    if {[dict exists $partner_cache $key]} {
        return [dict get $partner_cache $key]
    }
    switch [dict get $ref kind] {
        register - macro {
            set inst  [find_inst [dict get $ref instance]]
            set iterm [$inst findITerm [dict get $ref pin]]
            set net   [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco1_[$inst getId]_[dict get $ref pin]"]
                $iterm connect $net
            }
            set result [buffered_copies $net]
        }
        port {
            set port [$block findBTerm [dict get $ref name]]
            if {$port eq "NULL"} {
                error "eco1: no port [dict get $ref name]"
            }
            set result [lrange [buffered_copies [$port getNet]] 3 end]
            if {![llength $result]} {
                error "eco1: port [dict get $ref name] has no buffer"
            }
        }
        shared {
            set result {}
            foreach pair [dict get $ref pins] {
                lassign $pair name pin
                set net [[[find_inst $name] findITerm $pin] getNet]
                set driver [driver_of $net]
                if {$driver eq "NULL"} {
                    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] ok x y
                } else {
                    lassign [centre [$driver getInst]] x y
                }
                lappend result $net $x $y
            }
        }
        default {
            error "eco1: unknown reference [dict get $ref kind]"
        }
    }
    dict set partner_cache $key $result
    return $result
}

proc nearest {candidates x y} {
    set best ""
    set best_distance 0
    foreach {net cx cy} $candidates {
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc reference_net {ref x y} {
    if {[dict get $ref kind] eq "new"} {
        return [new_net [dict get $ref name]]
    }
    nearest [partners $ref] $x $y
}

# A net that many unchanged registers share (a reset, a constant) says
# nothing about where a cell belongs, so only narrow partners place cells
set PLACE_PARTNERS_MAX 4

proc reference_place {ref} {
    global PLACE_PARTNERS_MAX
    if {[dict get $ref kind] eq "new"} {
        return {}
    }
    if {[dict get $ref kind] eq "shared" && [llength [dict get $ref pins]] > $PLACE_PARTNERS_MAX} {
        return {}
    }
    set xs 0
    set ys 0
    set count 0
    foreach {net x y} [partners $ref] {
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
    }
    list [expr {$xs / $count}] [expr {$ys / $count}]
}

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

array set twin $SCAN_CELLS

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Cells of the copied cones and the added registers, unplaced for now
set added {}
set cell_count 0
foreach cell [dict get $plan cells] {
    incr cell_count
    set master [$db findMaster [dict get $cell master]]
    set inst   [odb::dbInst_create $block $master "eco1_cell_$cell_count"]
    lappend added $inst [dict get $cell inputs] [dict get $cell outputs]
}
foreach register [dict get $plan added_registers] {
    set master [$db findMaster $twin([dict get $register master])]
    set inst   [odb::dbInst_create $block $master [db_name [dict get $register name]]]
    lappend added $inst [dict get $register inputs] [dict get $register outputs]
    set clock_of([$inst getName]) [dict get $register clock]
}
puts $log "added: $cell_count cone cells, [llength [dict get $plan added_registers]] registers"

# First places: the mean of the partners each cell reads, then the mean of
# placed neighbours for cells that read only new nets
array set place {}
foreach {inst inputs outputs} $added {
    set xs {}
    set ys {}
    dict for {pin ref} $inputs {
        set at [reference_place $ref]
        if {[llength $at]} {
            lappend xs [lindex $at 0]
            lappend ys [lindex $at 1]
        }
    }
    if {[llength $xs]} {
        set place([$inst getName]) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                         [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}

# Drivers and loads among the new nets, by the plan's net names
set net_users {}
foreach {inst inputs outputs} $added {
    dict for {pin ref} $inputs {
        if {[dict get $ref kind] eq "new"} {
            dict lappend net_users [dict get $ref name] $inst
        }
    }
    dict for {pin name} $outputs {
        dict lappend net_users $name $inst
    }
}
for {set round 0} {$round < 20} {incr round} {
    set moved 0
    foreach {inst inputs outputs} $added {
        set name [$inst getName]
        set xs {}
        set ys {}
        set net_names [dict values $outputs]
        foreach ref [dict values $inputs] {
            if {[dict get $ref kind] eq "new"} {
                lappend net_names [dict get $ref name]
            }
        }
        foreach net_name $net_names {
            if {![dict exists $net_users $net_name]} continue
            foreach other [dict get $net_users $net_name] {
                if {[info exists place([$other getName])] && [$other getName] ne $name} {
                    lappend xs [lindex $place([$other getName]) 0]
                    lappend ys [lindex $place([$other getName]) 1]
                }
            }
        }
        if {![llength $xs]} continue
        set at [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        if {![info exists place($name)]} {
            set place($name) $at
            incr moved
        }
    }
    if {!$moved} break
}
foreach {inst inputs outputs} $added {
    if {![info exists place([$inst getName])]} {
        error "eco1: no place found for [$inst getName]"
    }
    lassign $place([$inst getName]) x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Connections, each boundary pin to its nearest partner
set gaining {}
foreach {inst inputs outputs} $added {
    lassign [centre $inst] x y
    dict for {pin ref} $inputs {
        set net [reference_net $ref $x $y]
        [$inst findITerm $pin] connect $net
        if {[dict get $ref kind] ne "new"} {
            dict incr gaining [$net getName]
        }
    }
    dict for {pin name} $outputs {
        [$inst findITerm $pin] connect [new_net $name]
    }
}

# Changed registers take their new input cones; the old nets are kept for
# the sweep
set old_nets {}
foreach register [dict get $plan changed_registers] {
    set inst [find_inst [dict get $register name]]
    lassign [centre $inst] x y
    dict for {pin ref} [dict get $register inputs] {
        set iterm [$inst findITerm $pin]
        lappend old_nets [$iterm getNet]
        $iterm disconnect
        set net [reference_net $ref $x $y]
        $iterm connect $net
        if {[dict get $ref kind] ne "new"} {
            dict incr gaining [$net getName]
        }
    }
}
puts $log "changed: [llength [dict get $plan changed_registers]] registers rewired"
puts $log "gaining: [dict size $gaining] frozen nets gain loads"
dict for {net count} $gaining {
    puts $log "  gains $count [$block findNet $net] $net"
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# The clock and scan pins go to the leaves and chains nearest the legal
# places, so the cells are legalized first
legalize_new

# ----------------------------------------------------------------------------
# Clock and scan pins of the added registers
# ----------------------------------------------------------------------------

# The clock each net carries, traced back through the tree to its port
set clock_cache {}
proc clock_of_net {net} {
    global clock_cache
    set name [$net getName]
    if {[dict exists $clock_cache $name]} {
        return [dict get $clock_cache $name]
    }
    set result ""
    if {[llength [$net getBTerms]]} {
        set result [[lindex [$net getBTerms] 0] getName]
    } else {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set result [clock_of_net [$iterm getNet]]
                    break
                }
            }
        }
    }
    dict set clock_cache $name $result
    return $result
}

# Leaf nets of each tree with room for more registers, and their places.
# A leaf takes new registers up to seven sinks, one under the library's
# fanout limit
set CLOCK_LEAF_SINKS 7
set leaves(clk) {}
set leaves(reg_clk) {}
set all_leaves(clk) {}
set all_leaves(reg_clk) {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
    }
    if {$registers == 0} continue
    set clock [clock_of_net $net]
    if {$clock ni {clk reg_clk}} continue
    lappend all_leaves($clock) $net {*}[centre [$driver getInst]]
    if {$sinks >= $CLOCK_LEAF_SINKS} continue
    lappend leaves($clock) $net {*}[centre [$driver getInst]]
    set leaf_room([$net getName]) [expr {$CLOCK_LEAF_SINKS - $sinks}]
}

# A register farther than this from every leaf with room gets a new leaf,
# placed beside it on the nearest parent net with room, so that its arrival
# stays that of its neighbours
set CLOCK_REACH        50000
set CLOCK_PARENT_SINKS 8
set clock_leaves_added {}

proc new_leaf {clock x y} {
    global block clock_leaves_added CLOCK_PARENT_SINKS log all_leaves leaf_master

    # The parent net with room for one more leaf whose driver is nearest,
    # among the parents of the tree's leaves
    set ranked {}
    set seen {}
    foreach {leaf cx cy} $all_leaves($clock) {
        set leaf_driver [[driver_of $leaf] getInst]
        set parent_net ""
        foreach iterm [$leaf_driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set parent_net [$iterm getNet]
            }
        }
        if {$parent_net eq "" || [dict exists $seen [$parent_net getName]]} continue
        dict set seen [$parent_net getName] 1
        lassign [centre [[driver_of $parent_net] getInst]] px py
        lappend ranked [list [expr {abs($px - $x) + abs($py - $y)}] $parent_net $leaf_driver]
    }
    set parent ""
    foreach item [lsort -integer -index 0 $ranked] {
        lassign $item distance candidate candidate_leaf
        set sinks 0
        foreach iterm [$candidate getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
            }
        }
        if {$sinks < $CLOCK_PARENT_SINKS} {
            set parent $candidate
            set driver $candidate_leaf
            break
        }
    }
    if {$parent eq ""} {
        error "eco1: no parent net of $clock has room for a new leaf"
    }
    set index [expr {[llength $clock_leaves_added] + 1}]
    set leaf_inst [odb::dbInst_create $block $leaf_master($clock) "eco1_clock_leaf_$index"]
    set leaf_net  [odb::dbNet_create $block "eco1_clknet_$index"]
    $leaf_net setSigType CLOCK
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$leaf_inst findITerm [[$iterm getMTerm] getName]] connect $parent
        } elseif {[$iterm isOutputSignal]} {
            [$leaf_inst findITerm [[$iterm getMTerm] getName]] connect $leaf_net
        }
    }
    $leaf_inst setLocation [expr {int($x)}] [expr {int($y)}]
    $leaf_inst setPlacementStatus PLACED
    lappend clock_leaves_added [$leaf_inst getName]
    puts "eco1: new clock leaf [$leaf_inst getName] on [$parent getName], beside [$driver getName]"
    puts $log "leaf: [$leaf_inst getName] on [$parent getName], beside [$driver getName]"
    return $leaf_net
}

# A new leaf takes the cell that drives most leaves of its tree, not that
# of its neighbour, which can be a small inverter with one or two sinks
foreach clock {clk reg_clk} {
    set counts {}
    foreach {net cx cy} $all_leaves($clock) {
        dict incr counts [[[[driver_of $net] getInst] getMaster] getName]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
    set leaf_master($clock) [$db findMaster [lindex $ranked 0]]
    puts "eco1: new $clock leaves are [lindex $ranked 0]"
}

# Scan enable nets behind the enable port's buffers
set enable_nets [buffered_copies [[$block findBTerm scan_en] getNet]]

proc take_nearest {listname x y} {
    upvar $listname candidates
    set best -1
    set best_distance 0
    set index 0
    foreach {net cx cy} $candidates {
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index 3
    }
    if {$best < 0} {
        error "eco1: no candidate left in $listname"
    }
    set net [lindex $candidates $best]
    set candidates [lreplace $candidates $best [expr {$best + 2}]]
    return [list $net $best_distance]
}

# Scan flops on the chains, by clock, as places to insert before
set chain_members(clk) {}
set chain_members(reg_clk) {}
set scan_masters [lmap {plain scan} $SCAN_CELLS { set scan }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[info exists clock_of([$inst getName])]} continue
    set scan_net [[$inst findITerm $SCAN_DATA_PIN] getNet]
    if {$scan_net eq "NULL"} continue
    set clock [clock_of_net [[$inst findITerm CLK] getNet]]
    lappend chain_members($clock) $inst {*}[centre $inst]
}

set clock_buffers_added 0
foreach {inst inputs outputs} $added {
    set name [$inst getName]
    if {![info exists clock_of($name)]} continue
    set clock $clock_of($name)
    lassign [centre $inst] x y

    # Clock from the nearest leaf with room, or from a new leaf beside it
    lassign [take_nearest leaves($clock) $x $y] leaf distance
    if {$distance > $CLOCK_REACH} {
        lappend leaves($clock) $leaf {*}[centre [[driver_of $leaf] getInst]]
        set leaf [new_leaf $clock $x $y]
        set distance 0
        set leaf_room([$leaf getName]) $CLOCK_LEAF_SINKS
    }
    [$inst findITerm CLK] connect $leaf
    if {[incr leaf_room([$leaf getName]) -1] > 0} {
        lappend leaves($clock) $leaf {*}[centre [[driver_of $leaf] getInst]]
    }
    puts $log "clock: $name on [$leaf getName], [expr {$distance / 1000.0}] um from its buffer"

    # Enable from the nearest enable net
    set enable [nearest $enable_nets $x $y]
    [$inst findITerm $SCAN_ENABLE_PIN] connect $enable

    # Scan data: in front of the nearest chain member of the same clock
    set best ""
    set best_distance 0
    foreach {member cx cy} $chain_members($clock) {
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $member
            set best_distance $distance
        }
    }
    set member_pin [$best findITerm $SCAN_DATA_PIN]
    set scan_net   [$member_pin getNet]
    $member_pin disconnect
    [$inst findITerm $SCAN_DATA_PIN] connect $scan_net
    $member_pin connect [[$inst findITerm Q] getNet]
    puts $log "scan: $name in front of [$best getName]"
}

# ----------------------------------------------------------------------------
# Placement of the new clock leaves
# ----------------------------------------------------------------------------

legalize_new
puts "eco1: [llength [$block getInsts]] instances after the edits"

# Boundary pins move to the partner nearest the legal place
foreach {inst inputs outputs} $added {
    lassign [centre $inst] x y
    dict for {pin ref} $inputs {
        if {[dict get $ref kind] eq "new"} continue
        set iterm [$inst findITerm $pin]
        set net [reference_net $ref $x $y]
        if {$net ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# The frozen nets keep their extracted parasitics; the new and changed
# nets are estimated from the incremental global route
connect_supplies
report_corners eco1_edited

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The frozen cells keep their masters; repair may buffer their nets and
# size the new cells
set touchable {}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_status [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touchable $inst
    }
}

set ECO_SETUP_MARGIN   0.05
set ECO_HOLD_MARGIN    0.05

repair_design
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_cell_moves
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN

# Paths between the clocks keep 0.1 ns of hold slack on top of their
# uncertainty, as the crossing check asks. The extra uncertainty stands for
# this repair alone; the frozen crossings keep 0.12 ns and stay as they are
set CROSSING_MARGIN    0.1
foreach {from to} {clk reg_clk reg_clk clk} {
    set_clock_uncertainty -hold -from [get_clocks $from] -to [get_clocks $to] \
        [expr {0.15 + $CROSSING_MARGIN}]
}
repair_timing -hold -hold_margin 0.0
foreach {from to} {clk reg_clk reg_clk clk} {
    set_clock_uncertainty -hold -from [get_clocks $from] -to [get_clocks $to] 0.15
}

legalize_new
foreach inst $touchable {
    $inst setDoNotTouch 0
}
report_corners eco1_repaired

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates, buffers and ties of the old cones that now drive nothing. They
# stay through the repair, so that no new cell takes a removed cell's name,
# and nets are followed by name, since a net met twice may be gone by then
set removed {}
set pending [lmap net $old_nets { $net getName }]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne [$net getName]} {
            set busy 1
        }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [$driver getName] [$master getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
}
puts $log "removed: [expr {[llength $removed] / 2}] cells"
foreach {name master} $removed {
    puts $log "  removed $name $master"
}

# The legalized ECO placement, before routing
write_def $RESULTS_DIR/place_detail.def

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $REPORTS_DIR/eco1_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# Rerouted nets can break the antenna rules again
set ANTENNA_CELL       sg13g2_antennanp
set ANTENNA_MARGIN     30
for {set round 1} {$round <= 3} {incr round} {
    set faults [check_antennas]
    puts "eco1: antenna round $round, $faults nets over the ratio"
    if {$faults == 0} break
    remove_fillers
    global_route -start_incremental
    repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_MARGIN
    legalize_new
    global_route -end_incremental
    detailed_route -output_drc $REPORTS_DIR/eco1_drc.rpt \
        -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
}

# Plain fill only: the kit's decap cells break rule M1.b
set FILL_CELLS         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $FILL_CELLS
connect_supplies
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Scan chains as stitched now
# ----------------------------------------------------------------------------

# From each scan input, through buffers and inverter pairs, to the one
# scan data pin that each flop's output reaches, and on to the scan output
proc next_in_chain {net} {
    global SCAN_DATA_PIN
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        lassign $pending current inverted
        set pending [lrange $pending 2 end]
        foreach port [$current getBTerms] {
            if {[string match scan_out* [$port getName]] && !$inverted} {
                lappend found port [$port getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq $SCAN_DATA_PIN} {
                if {$inverted} {
                    error "eco1: [$inst getName] takes its scan data inverted"
                }
                lappend found flop $inst
            } elseif {[is_buffer $inst]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out $inverted
                }
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out [expr {!$inverted}]
                }
            }
        }
    }
    if {[llength $found] != 2} {
        error "eco1: the chain forks or ends after [$net getName]: $found"
    }
    return $found
}

set report [open $REPORTS_DIR/scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s  %-40s %s" chain clock flops first last]
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
        lassign [next_in_chain $net] kind item
        if {$kind eq "port"} break
        lappend flops $item
        set net [[$item findITerm Q] getNet]
        if {[llength $flops] > 100000} {
            error "eco1: chain $index does not end"
        }
    }
    set clock [clock_of_net [[[lindex $flops 0] findITerm CLK] getNet]]
    puts $report [format "%-6d %-8s %6d  %-40s %s" $index $clock [llength $flops] \
                      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

puts "eco1: [check_wiring] wiring faults"
detailed_route -check_only -output_drc $REPORTS_DIR/final_drc.rpt
check_antennas
report_design_area
close $log

# ----------------------------------------------------------------------------
# Final database and the project's own reports
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db  $RESULTS_DIR/final.odb
write_def $RESULTS_DIR/final.def
write_verilog $RESULTS_DIR/final.v

read_corner_parasitics final
report_corners final
report_clock_skew -digits 3

foreach {from to} {clk reg_clk reg_clk clk} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            report_checks -from [get_clocks $from] -to [get_clocks $to] -corner $corner \
                -path_delay $delay -digits 3 > $REPORTS_DIR/final_crossing_${from}_${to}_${corner}_${delay}.rpt
        }
    }
}
