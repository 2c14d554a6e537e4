# ============================================================================
# views_sdc.tcl   Hand-off constraints of one mode, standing alone
# ============================================================================
#
# The project's mode constraints count the port budgets from the mean clock
# arrival at the registers, found by the sign-off procedure that they
# source. Here they are read on the final layout with both corners and their
# extraction loaded, so that the procedure names the register whose clock
# arrival lies nearest the mean at both corners as each clock's reference
# pin, and the resolved constraints are written out: no source line, no
# path of this machine, the budgets as numbers against that pin.

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set mode    $::env(VIEW_MODE)
set sdc     $::env(VIEW_SDC)
set out     $::env(VIEW_OUT)

read_corner_liberties
read_db $RESULTS_DIR/final.odb
set_wire_values
foreach corner {slow fast} {
    read_spef -corner $corner $RESULTS_DIR/parasitics/final.$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out

# The reference pin of each clock and its arrival at each corner, for the
# integration notes
foreach clock {clk reg_clk} {
    foreach corner {slow fast} {
        puts "views_sdc: $mode $clock $corner mean arrival [format %.3f [mean_clock_arrival $clock $corner]] ns"
    }
}
