# ============================================================================
# route_global.tcl   Global route, repair and antenna diodes
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

load_corner_stage cts
unset_case_analysis [get_ports scan_en]
set_dont_use $DONT_USE_CELLS

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------

# Metal2 carries the cells' pin access and Metal3 most of the short wires,
# so they keep the most room in reserve. At 0.65, 0.5 and 0.15 the global
# route overflowed 4,673 gcell edges (3,700 after 50 rounds) while using 35%
# of the tracks; at these values 21 edges were left, all with free tracks.
# The gated design's runs on release 3.0's outline each left one edge one
# track over after repair, at an SRAM's corner where a gcell lies mostly
# over the macro (capacity 3 to 17), at a Metal2 reserve of 0.35. On the
# smaller cores the edge left at or over capacity lay in the horizontal
# layers just north of carry SRAM 0's west end, where the wires of its pin
# edge turn west past the wires that leave the carry channel's mouth; a
# Metal3 reserve of 0.15 gives each such gcell about one track more, and
# detailed routing on this kit has room for it (29% of the tracks used)
set ROUTE_ADJUSTMENTS {
    Metal2  0.30
    Metal3  0.15
    Metal4  0.10
    Metal5  0.10
}
foreach {layer adjustment} $ROUTE_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The ring between the core and the die beside an SRAM that is flush with
# the core's edge is closed to signal wiring, so that the stacks' channels
# carry their wires to their west ends, as the floorplan plans. Left open,
# the repair's buffers on scan_en and the tree's branches into the carry
# channel ran along the east edge beside carry SRAM 0 and left eight gcell
# edges there one track over
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set halo  [expr {round($MACRO_HALO_OTHER * [$block getDefUnits])}]
set ring_blocks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$core xMax] - [$box xMax] > $halo} continue
    foreach layer [list $MIN_ROUTING_LAYER Metal3 Metal4 $MAX_ROUTING_LAYER] {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$core xMax] [expr {max([$die yMin], [$box yMin] - $halo)}] \
            [$die xMax] [expr {min([$die yMax], [$box yMax] + $halo)}]
    }
    incr ring_blocks
}
puts "route_global: the ring closed beside $ring_blocks SRAMs on the east edge"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $REPORTS_DIR/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners route_global_before
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN_CTS
repair_timing -recover_power 100
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose
file delete $REPORTS_DIR/congestion_repaired.rpt
global_route -congestion_report_file $REPORTS_DIR/congestion_repaired.rpt -verbose

# Detailed routing starts only from a global route without overflow. The
# router writes the report only where edges overflow; make also reads the
# total of the router's last congestion table
if {[file exists $REPORTS_DIR/congestion_repaired.rpt]} {
    set file [open $REPORTS_DIR/congestion_repaired.rpt]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
    error "route_global: $overflow gcell edges overflow, see $REPORTS_DIR/congestion_repaired.rpt"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set ANTENNA_CELL       sg13g2_antennanp
set ANTENNA_MARGIN     30

repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_MARGIN
detailed_placement
check_placement -verbose
connect_supplies

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_corners route_global
check_supplies

save_stage route_global
