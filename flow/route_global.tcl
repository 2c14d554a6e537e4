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
# detailed routing on this kit has room for it (29% of the tracks used).
# Release 4.0's trials on cores of 4,774 to 4,795 sites, placed without the
# buffers that global placement used to keep, left 1 to 4 edges one track
# over at the west mouth of the weight channel and at carry SRAM 0's
# north-west corner with Metal2 at 0.30 or 0.25 and Metal3 at 0.15; at 0.20
# and 0.10 the cores of 4,786 and 4,795 sites routed without overflow, and
# detailed routing used 28% of the tracks
set ROUTE_ADJUSTMENTS {
    Metal2  0.20
    Metal3  0.10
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
# The global-route estimate reads setup 0.20 ns better than the slow
# corner's extraction (specification, section 9.1), so setup is repaired to
# that margin, on the failing paths alone. The full repair to that margin
# added 15,000 to 23,000 um2 in trials; with none here the timing ECO left
# the slow corner 0.08 to 0.10 ns short and added 730 to 1,050 hold cells
set SETUP_MARGIN_ROUTE 0.20
hook_repair_setup_failing $SETUP_MARGIN_ROUTE
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

# The router keeps the first route's congestion markers and writes them into
# a later route's report when that route stores none (GRT-1279), which
# stopped four trials whose repaired route had no overflow. They are
# dropped before the second route
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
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
