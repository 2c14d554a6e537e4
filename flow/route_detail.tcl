# ============================================================================
# route_detail.tcl   Detailed route, fill and the final database
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set ROUTE_THREADS      8
set_thread_count $ROUTE_THREADS

load_corner_stage route_global
unset_case_analysis [get_ports scan_en]
set_dont_use $DONT_USE_CELLS

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $REPORTS_DIR/route_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $FILL_CELLS
connect_supplies
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

puts "route: [hook_check_wiring] wiring faults"
detailed_route -check_only -output_drc $REPORTS_DIR/route_detail_check.rpt
report_design_area

# The DEF and database are written before extraction, which drops the
# router's patches
save_stage route_detail

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

read_corner_parasitics route_detail
report_corners route_detail
report_clock_skew -digits 3
