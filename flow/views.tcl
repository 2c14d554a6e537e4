# ============================================================================
# views.tcl   Hand-off views of the routed level, one corner
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output, which hides hold at the next level up
set corner     $::env(VIEW_CORNER)
set view_sdc   $::env(VIEW_SDC)
set views      $RESULTS_DIR/views
file mkdir $views

if {$corner eq "slow"} {
    read_liberty $LIB_SLOW
    set suffix slow_1p08V_125C
} else {
    read_liberty $LIB_FAST
    set suffix fast_1p32V_m55C
}
foreach master $SRAM_MASTERS {
    read_liberty $SRAM_DIR/lib/${master}_$suffix.lib
}
read_db $RESULTS_DIR/final.odb

# The view SDC is the functional one without the driving cells, which the
# model would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

set_wire_values
extract_parasitics -ext_model_file $RCX_RULES
write_spef $views/$DESIGN_NAME.nominal.$corner.spef
write_corner_spef $views/$DESIGN_NAME.nominal.$corner.spef $corner $views/$DESIGN_NAME.$corner.spef
file delete $views/$DESIGN_NAME.nominal.$corner.spef
read_spef $views/$DESIGN_NAME.$corner.spef
write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME \
    $views/$DESIGN_NAME.$corner.lib
report_checks -path_delay min_max -format slack_only -digits 3

# ----------------------------------------------------------------------------
# Abstract and netlist; the constraints of each mode are written apart
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef
    write_verilog $views/$DESIGN_NAME.v
}
