# ============================================================================
# eco2_final.tcl   Database, checks and timing of the spliced ECO layout
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
foreach master $SRAM_MASTERS {
    read_lef $SRAM_DIR/lef/$master.lef
}
read_corner_liberties
read_def $RESULTS_DIR/final.def
set ::clock_tree_built 1
read_sdc $SDC_FUNC
set_propagated_clock [all_clocks]
set_wire_values
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

puts "eco2_final: [check_wiring] wiring faults"
detailed_route -check_only -output_drc $REPORTS_DIR/final_drc.rpt
check_antennas
check_placement -verbose
check_supplies
report_design_area

write_db  $RESULTS_DIR/final.odb
write_verilog $RESULTS_DIR/final.v

# ----------------------------------------------------------------------------
# Timing at both corners
# ----------------------------------------------------------------------------

read_corner_parasitics final
report_corners final
report_clock_skew -digits 3

foreach {from to} {clk reg_clk reg_clk clk} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            report_checks -from [get_clocks $from] -to [get_clocks $to] -corner $corner \
                -path_delay $delay -digits 3 > $REPORTS_DIR/final_crossing_${from}_${to}_${corner}_${delay}.rpt
        }
    }
}

# The read paths that the ECO changed, at each corner
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -to [get_pins {u_regbank.read_data[0]$_DFFE_PP0P_/D u_regbank.read_data[1]$_DFFE_PP0P_/D
                                     u_regbank.read_data[2]$_DFFE_PP0P_/D}] \
            -corner $corner -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
            -fields {input_pins fanout cap slew} -digits 3 > $REPORTS_DIR/eco2_read_${corner}_${delay}.rpt
    }
}
puts "eco2_final: worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
