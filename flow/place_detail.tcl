# ============================================================================
# place_detail.tcl   Repair and legal placement after the stitch
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage scan_stitch
unset_case_analysis [get_ports scan_en]
set_dont_use $DONT_USE_CELLS

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement

# Setup only: hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_MARGIN
detailed_placement

# The setup repair sizes whole cones together and leaves slack well past
# its margin. Cells on paths with slack to spare are sized down again,
# which took back 38,000 um2 here on the first layout with unit regions;
# the repairs on routed wires later spend part of it again
estimate_parasitics -placement
repair_timing -recover_power 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 > $REPORTS_DIR/place_detail_setup.rpt
check_macros
connect_supplies
check_supplies
check_constraints

save_stage place_detail
