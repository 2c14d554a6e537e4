# ============================================================================
# eco.tcl   Timing repair on the routed database, nominal wires
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set ROUTE_THREADS      8
set_thread_count $ROUTE_THREADS

load_corner_stage clock_eco
unset_case_analysis [get_ports scan_en]
set_dont_use $DONT_USE_CELLS
set_extraction_rules_file $RCX_RULES

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# This repair times every corner on nominal wires, and the slow corner's
# carry 12% more capacitance, which single-drive gates with 1 to 1.5 ns
# edges pay for several times over. A slew bound for the repair alone,
# under the kit's limit, sizes those drivers up. The setup margin covers
# most of the 0.41 ns that the slow corner's own parasitics read worse, so
# that the second ECO has few changes left to route. At 0.45 ns it sized
# up more than the second ECO needed, and release 2.0's layout ended 423
# um2 over 56% utilization; at 0.40 ns 640 um2 under
set ECO_MAX_SLEW       0.75
set ECO_SETUP_MARGIN   0.40
set ECO_HOLD_MARGIN    0.03

# Setup repair in small steps only. On release 3.0's trimmed tree the
# repair's buffering step stood where it had been taken back on the
# untrimmed one: it resized 8,314 cells and added 1,066 buffers, 1.3% of
# the area, for the last 0.03 to 0.09 ns of the margin, and the final
# layout ended 0.139 ns over setup and at 56.4% utilization
set ECO_SMALL_STEPS    1

set_max_transition $ECO_MAX_SLEW [current_design]
hook_repair_routed_timing $ECO_SETUP_MARGIN $ECO_HOLD_MARGIN \
    [list -ext_model_file $RCX_RULES] \
    [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER] \
    $ECO_SMALL_STEPS

connect_supplies
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Checks and final database
# ----------------------------------------------------------------------------

puts "eco: [hook_check_wiring] wiring faults"
detailed_route -check_only -output_drc $REPORTS_DIR/eco_drc.rpt
check_antennas
report_design_area

# The database is written before extraction, which drops the router's
# patches
save_stage eco

read_corner_parasitics eco
report_corners eco
