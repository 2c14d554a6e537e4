# ============================================================================
# spares.tcl   Spare gate groups on a grid over the core
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage reset_tree

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

array set pin_net $SPARE_PIN_NETS
# A spare flop takes the clock of the nearest always-on gate of the second
# level, so that it is two gates from the root like every other sink
set level_gates {}
foreach inst [$block getInsts] {
    if {[string match $LEVEL_GATE_PATTERN [$inst getName]]
        && [[$inst getMaster] getName] eq $CLOCK_GATE_CELL} {
        set box [$inst getBBox]
        lappend level_gates [list [[$inst findITerm GCLK] getNet] \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {![llength $level_gates]} {
    error "spares: no gate matches $LEVEL_GATE_PATTERN"
}

proc nearest_clock {x y} {
    global level_gates
    set best ""
    set best_distance 1e30
    foreach entry $level_gates {
        lassign $entry net gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set tie_master(low)  [$db findMaster $SPARE_TIE_LOW]
set tie_master(high) [$db findMaster $SPARE_TIE_HIGH]
set loads(low)  0
set loads(high) 0
set group_width 0
foreach {gate name} $SPARE_GATES {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    set gate_master($gate) $master
    incr group_width [$master getWidth]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        set tie [expr {[info exists pin_net($pin)] ? $pin_net($pin) : "low"}]
        if {$tie ne "clock"} {
            incr loads($tie)
        }
    }
}
foreach level {low high} {
    set ties($level) [expr {($loads($level) + $SPARE_TIE_FANOUT - 1) / $SPARE_TIE_FANOUT}]
    incr group_width [expr {$ties($level) * [$tie_master($level) getWidth]}]
}

# ----------------------------------------------------------------------------
# Free row segments
# ----------------------------------------------------------------------------

# SRAMs with their narrow keep-out, and the placement blockages that widen
# it on the pin edge
set halo [expr {round($MACRO_HALO_OTHER * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc cut_segments {segments x0 x1} {
    set kept {}
    foreach segment $segments {
        lassign $segment a b
        if {$x1 <= $a || $x0 >= $b} {
            lappend kept $segment
            continue
        }
        if {$x0 > $a} {
            lappend kept [list $a $x0]
        }
        if {$x1 < $b} {
            lappend kept [list $x1 $b]
        }
    }
    return $kept
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set segments [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
            set segments [cut_segments $segments $x0 $x1]
        }
    }
    set site [[$row getSite] getWidth]
    lappend rows [list $row [$box xMin] [$box yMin] [$box yMax] $site [$row getOrient] $segments]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Points at the pitch, centred on the core, so that the margin at each
# edge is at most half a pitch
set core  [$block getCoreArea]
set pitch [expr {round($SPARE_PITCH * $dbu)}]
foreach axis {x y} low [list [$core xMin] [$core yMin]] high [list [$core xMax] [$core yMax]] {
    set count($axis) [expr {int(ceil(double($high - $low) / $pitch))}]
    set first($axis) [expr {($low + $high - ($count($axis) - 1) * $pitch) / 2}]
}

# Nearest spot in a free segment that holds the whole group
proc nearest_spot {gx gy} {
    global rows group_width
    set best ""
    set best_distance 1e30
    set index -1
    foreach entry $rows {
        incr index
        lassign $entry row row_x y0 y1 site orient segments
        set dy [expr {($y0 + $y1) / 2.0 - $gy}]
        if {abs($dy) >= $best_distance} continue
        foreach segment $segments {
            lassign $segment a b
            set low  [expr {$row_x + int(ceil(double($a - $row_x) / $site)) * $site}]
            set high [expr {$row_x + int(floor(double($b - $group_width - $row_x) / $site)) * $site}]
            if {$high < $low} continue
            set x [expr {$row_x + round(($gx - $group_width / 2.0 - $row_x) / $site) * $site}]
            set x [expr {min(max($x, $low), $high)}]
            set distance [expr {hypot($x + $group_width / 2.0 - $gx, $dy)}]
            if {$distance < $best_distance} {
                set best [list $index $x $y0 $orient]
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set groups {}
set spare_cells 0
set spare_area 0.0
set largest_move 0.0
for {set column 0} {$column < $count(x)} {incr column} {
    for {set line 0} {$line < $count(y)} {incr line} {
        set gx [expr {$first(x) + $column * $pitch}]
        set gy [expr {$first(y) + $line * $pitch}]
        lassign [nearest_spot $gx $gy] spot move
        if {$spot eq ""} {
            error "spares: no free spot for group $column $line"
        }
        lassign $spot index x y orient
        set largest_move [expr {max($largest_move, $move)}]
        set prefix spare_${column}_${line}

        # The group's own row stretch is taken out of the free segments
        set entry [lindex $rows $index]
        lset entry 6 [cut_segments [lindex $entry 6] $x [expr {$x + $group_width}]]
        lset rows $index $entry

        # Ties first, each on its share of the loads
        set members {}
        foreach level {low high} {
            set nets($level) {}
            for {set number 0} {$number < $ties($level)} {incr number} {
                set tie [odb::dbInst_create $block $tie_master($level) ${prefix}_tie${level}_$number]
                set net [odb::dbNet_create $block ${prefix}_$level$number]
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $net
                    }
                }
                lappend nets($level) $net
                lappend members $tie
            }
            set used($level) 0
        }

        set clocked {}
        foreach {gate name} $SPARE_GATES {
            set inst [odb::dbInst_create $block $gate_master($gate) ${prefix}_$gate]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set level [expr {[info exists pin_net($pin)] ? $pin_net($pin) : "low"}]
                if {$level eq "clock"} {
                    $iterm connect [nearest_clock $x $y]
                    lappend clocked $inst
                    continue
                }
                $iterm connect [lindex $nets($level) [expr {$used($level) / $SPARE_TIE_FANOUT}]]
                incr used($level)
            }
            lappend members $inst
        }

        # Side by side in the row. Detailed placement legalizes them
        foreach inst $members {
            set master [$inst getMaster]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            incr spare_cells
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }

        # Repair leaves the gates and ties alone, once they are connected.
        # The flop stays free, because the clock tree builder passes over a
        # dont_touch sink
        foreach inst $members {
            if {$inst ni $clocked} {
                $inst setDoNotTouch 1
            }
        }
        foreach net [concat $nets(low) $nets(high)] {
            $net setDoNotTouch 1
        }
        set x0 [expr {$x - $group_width}]
        lappend groups [list $prefix [expr {($x0 + $x) / 2.0}] [expr {$y + [$tie_master(low) getHeight] / 2.0}]]
    }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Centre to centre, from every standard cell to its nearest group, on the
# placement as it stands
set largest 0.0
set farthest ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    foreach group $groups {
        lassign $group name gx gy
        set dx [expr {($gx - $cx) * ($gx - $cx)}]
        if {$dx >= $nearest} continue
        set squared [expr {$dx + ($gy - $cy) * ($gy - $cy)}]
        if {$squared < $nearest} {
            set nearest $squared
        }
    }
    if {$nearest > $largest} {
        set largest $nearest
        set farthest [$inst getName]
    }
}
set largest [expr {sqrt($largest) / $dbu}]

puts [format "spares: %d groups on a %d by %d grid at %.0f um, %d cells, %.1f um2" \
          [llength $groups] $count(x) $count(y) $SPARE_PITCH $spare_cells $spare_area]
puts [format "spares: farthest group %.1f um from its grid point" [expr {$largest_move / $dbu}]]
puts [format "spares: largest distance from a standard cell to its nearest group %.1f um (%s)" \
          $largest $farthest]

if {$largest > $SPARE_REACH} {
    error [format "spares: %s lies %.1f um from the nearest group, over %g um" $farthest $largest $SPARE_REACH]
}

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

connect_supplies
check_supplies

save_stage spares
