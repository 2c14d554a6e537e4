# ============================================================================
# guides.tcl   Routing guides of the global route, for the congestion picture
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $RESULTS_DIR/route_global.odb
write_guides $RESULTS_DIR/route_global.guide
