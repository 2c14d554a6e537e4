# ============================================================================
# final.tcl   Final database, setup at both corners and reports
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set ROUTE_THREADS      8
set_thread_count $ROUTE_THREADS

load_corner_stage hold_shift
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Checks and final database
# ----------------------------------------------------------------------------

puts "final: [hook_check_wiring] wiring faults"
detailed_route -check_only -output_drc $REPORTS_DIR/final_drc.rpt
check_antennas
check_placement -verbose
check_supplies
report_design_area

write_db  $RESULTS_DIR/final.odb
write_def $RESULTS_DIR/final.def
write_verilog $RESULTS_DIR/final.v

# ----------------------------------------------------------------------------
# Timing at both corners
# ----------------------------------------------------------------------------

# Setup again with both corners loaded, after the hold repair at the fast
# corner alone
read_corner_parasitics final
report_corners final
report_clock_skew -digits 3

# Worst port paths at the slow corner, one line each: slack, endpoint,
# startpoint
set file [open $REPORTS_DIR/final_port_setup.tsv w]
set port_paths [concat \
    [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner slow \
         -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] \
    [find_timing_paths -to [all_outputs] -path_delay max -corner slow \
         -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]]
foreach timing_path $port_paths {
    puts $file [format "%.4f\t%s\t%s" [get_property $timing_path slack] \
                    [get_full_name [get_property $timing_path endpoint]] \
                    [get_full_name [get_property $timing_path startpoint]]]
}
close $file

# Crossings between the two clocks, each way, at each corner
foreach {from to} {clk reg_clk reg_clk clk} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            report_checks -from [get_clocks $from] -to [get_clocks $to] -corner $corner \
                -path_delay $delay -digits 3 > $REPORTS_DIR/final_crossing_${from}_${to}_${corner}_${delay}.rpt
        }
    }
}
