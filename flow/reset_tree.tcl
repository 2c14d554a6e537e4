# ============================================================================
# reset_tree.tcl   Buffer tree of the core reset after placement
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage gate_levels

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Reset net
# ----------------------------------------------------------------------------

# The synchronizer's last stage feeds the scan bypass multiplexer, whose
# output reaches every flop of clk that the reset clears
set source ""
foreach inst [$block getInsts] {
    if {[string match $RESET_TREE_SOURCE [$inst getName]]} {
        set source $inst
    }
}
if {$source eq ""} {
    error "reset_tree: no instance matches $RESET_TREE_SOURCE"
}
set roots {}
foreach load [[[$source findITerm Q] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {![string match $RESET_TREE_BYPASS_CELLS [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend roots [$iterm getNet]
        }
    }
}
if {[llength $roots] != 1} {
    error "reset_tree: [llength $roots] bypass multiplexers behind $RESET_TREE_SOURCE, expected one"
}
set root_net [lindex $roots 0]

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Buffers that the repair after global placement strung along the net go
# first, and their loads come back onto the net
set chain_buffers 0
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match $RESET_TREE_REPAIR_CELLS [[$inst getMaster] getName]]} continue
        set out_net [[$inst findITerm X] getNet]
        foreach load [$out_net getITerms] {
            if {[$load isOutputSignal]} continue
            $load disconnect
            $load connect $root_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr chain_buffers
        lappend pending $root_net
    }
}
puts "reset_tree: $chain_buffers repair buffers taken off the net"

set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_place $iterm] x y
    lappend sinks [list $iterm $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
puts "reset_tree: [$root_net getName] reaches [llength $sinks] pins"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Each level splits its loads across the longer side of their spread, in
# parts sized for full groups, until a group holds at most
# RESET_TREE_FANOUT, and puts a buffer at
# each group's centre. Levels are added until the driver's own loads fit,
# so every flop is the same number of buffers from the synchronizer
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

set level 0
set buffers 0
set tree_cells {}
set tree_nets [list $root_net]
while {[llength $sinks] > $RESET_TREE_FANOUT} {
    set cell [expr {$level == 0 ? $RESET_TREE_LEAF_CELL : $RESET_TREE_CELL}]
    set master [$db findMaster $cell]
    set next {}
    set number 0
    foreach group [split_groups $sinks $RESET_TREE_FANOUT] {
        set name reset_tree_${level}_$number
        incr number
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set x [expr {round($sum_x / [llength $group])}]
        set y [expr {round($sum_y / [llength $group])}]

        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_n]
        [$buffer findITerm X] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend tree_cells $buffer
        lappend tree_nets $net
        lappend next [list [$buffer findITerm A] $x $y $name]
        incr buffers
    }
    puts "reset_tree: level $level, $number ${cell} buffers"
    set sinks $next
    incr level
}
foreach sink $sinks {
    [lindex $sink 0] connect $root_net
}
connect_supplies

# Repair leaves the tree as built
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}
puts "reset_tree: $buffers buffers in $level levels, [llength $sinks] on the synchronizer's net"

save_stage reset_tree
