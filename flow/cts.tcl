# ============================================================================
# cts.tcl   Clock trees, then setup and hold repair at two corners
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

read_corner_liberties
read_db $RESULTS_DIR/place_detail.odb
read_sdc $SDC_FUNC
set_wire_values
unset_case_analysis [get_ports scan_en]
set_dont_use $DONT_USE_CELLS

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Level gates among their sinks
# ----------------------------------------------------------------------------

# The gates of the second level stand where their sinks were at global
# placement, and nothing pulls them along as the placement settles. On
# release 4.1's first layouts the gates of SRAM capture registers ended up
# to 290 um from their sinks, across an SRAM, and those branches were the
# latest of the routed tree by 0.05 ns, which the clock ECO's trim could
# not take back. Each gate and its tie move to the centre of the sinks
# that they have now
set moved 0
set longest 0.0
set dbu [$block getDbUnitsPerMicron]
foreach gate [$block getInsts] {
    if {![string match $LEVEL_GATE_PATTERN [$gate getName]]} continue
    if {[[$gate getMaster] getName] ne $CLOCK_GATE_CELL} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "cts: [$gate getName] drives no sink"
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    lassign [$gate getLocation] old_x old_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    set longest [expr {max($longest, $distance)}]
    $gate setLocation $x $y
    set tie [$block findInst [$gate getName]_tie]
    if {$tie ne "NULL"} {
        $tie setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    }
    incr moved
}
detailed_placement
puts [format "cts: %d level gates moved to their sinks, the farthest by %.1f um" $moved $longest]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Kit fanout limit of 8 binds the tree; clusters of 7 keep one place free on
# each leaf net. Each SRAM's clock pins stand behind an always-open gate of
# their own, which the builder balances against the other gates of the
# second level. The builder spaces its own buffers: a set
# distance of 160 um (its least is 40 rows) gave 36 levels and 2.3 ns of
# latency on clk, against 11 levels and 1.5 ns without
set CTS_CLUSTER_SIZE   7
set CTS_CLUSTER_SPAN   60

# The specification bounds the skew of clk over all sinks, gated and
# ungated, at 0.155 ns at the slow corner. In the gated trial a limit of
# 0.13 ns gave the builder's 172 ps and 0.215 ns on the routed layout. A
# limit of 0.07 ns gave 100 ps for 0.35 ns more latency and 113 more hold
# cells, and 0.265 ns on the routed layout. A limit of 0.10 ns gave 149 ps
# with no more latency, but its run left a gcell edge over in the global
# route on the release outline's first sizing
set CTS_MAX_SKEW       0.13

# Buffers only. Left to choose, the builder took inverters for release
# 4.1's first layout (3,182 of 3,501 cells). Routed, that tree spread
# 0.372 ns, and the trim, which sizes each leaf driver within its kind,
# left 0.170 ns rising and 0.212 ns falling. Release 4.0's tree of buffers
# trimmed to 0.125 ns
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_SPAN \
    -max_skew $CTS_MAX_SKEW -apply_ndr none -no_inverters

# ----------------------------------------------------------------------------
# Clocks with no tree
# ----------------------------------------------------------------------------

# A clock of a few registers can be left without a tree: a buffer on the
# port net gives it one
foreach clock {clk reg_clk} {
    set net [$block findNet $clock]
    set loads [expr {[llength [$net getITerms]]}]
    if {$loads > 8} {
        insert_buffer -net $clock -buffer_cell sg13g2_buf_8 -buffer_name ${clock}_root
        puts "cts: $clock had $loads loads on its port net, buffered"
    }
}

# ----------------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $SDC_FUNC
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree balance between clk and reg_clk
# ----------------------------------------------------------------------------

# The builder leaves the small reg_clk tree about 1.1 ns ahead of clk, which
# the synchronous paths between them pay in hold cells and setup. Buffers on
# the reg_clk root bring its mean arrival within a tenth of a ns
set CTS_TREE_OFFSET    0.1
set CTS_BALANCE_CELL   sg13g2_buf_4

set port_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set root_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set root_y   [expr {[$port_box yMin] / 1000.0 - 20.0}]
set added    0
while {1} {
    set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival reg_clk slow]}]
    if {$lag < $CTS_TREE_OFFSET || $added >= 30} break
    set root [[$block findBTerm reg_clk] getNet]
    insert_buffer -net [$root getName] -buffer_cell $CTS_BALANCE_CELL \
        -buffer_name reg_clk_delay -net_name reg_clk_delay -location [list $root_x $root_y]
    incr added
    estimate_parasitics -placement
}
puts "cts: $added buffers on the reg_clk root, clk mean arrival [format %.3f $lag] ns later"
foreach corner {slow fast} {
    puts "cts: $corner mean arrival clk [format %.3f [mean_clock_arrival clk $corner]]\
          reg_clk [format %.3f [mean_clock_arrival reg_clk $corner]]"
}
detailed_placement
set ::clock_tree_built 1
read_sdc $SDC_FUNC
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 3
foreach corner {slow fast} {
    report_clock_skew -hold -corner $corner -digits 3
}

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN_CTS
detailed_placement
estimate_parasitics -placement

# Hold margin into the SRAMs, whose input hold at the fast corner is tight
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_MARGIN_CTS
detailed_placement

# Area back from paths with slack to spare
estimate_parasitics -placement
repair_timing -recover_power 100
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Shift enable tree
# ----------------------------------------------------------------------------

# Every net from the port to the SCE pins keeps to the fanout limit
set nets [list [[$block findBTerm scan_en] getNet]]
set enables 0
set levels 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq $SCAN_ENABLE_PIN} {
                incr enables
            } elseif {[regexp {_(buf|inv)_} [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        if {$loads > 8} {
            error "cts: scan_en net [$net getName] has $loads loads"
        }
    }
    set nets $next
    incr levels
}
puts "cts: scan_en reaches $enables enable pins over $levels levels"

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_corners cts
check_macros
connect_supplies
check_supplies

# Inputs that the logic never reads have no path, and behind the tree the
# budget's reference pin makes them unconstrained endpoints
set unread {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])} {
        lappend unread [string map {[ \\[ ] \\]} [$bterm getName]]
    }
}
puts "cts: unread inputs [lsort $unread]"
check_constraints $unread

save_stage cts
