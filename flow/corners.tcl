# ============================================================================
# corners.tcl   Slow and fast corners for the stages after placement
# ============================================================================

set LIB_FAST           $PLATFORM_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set HOLD_MARGIN        0.1

# Setup margin of the repair behind the clock tree, on placement estimates,
# which read the 200 worst endpoints of release 3.0's final layout 0.15 ns
# worse on average than the slow corner's extraction (flow/margin_gaps.tcl).
# At 0.05 the trial's tree stage spent 13,000 um2 more
set SETUP_MARGIN_CTS   -0.10

# Hold margin of the repair at the fast corner alone, which reads the port
# paths as sign-off does
set HOLD_FAST_MARGIN   0.03

# Plain fill only: the kit's decap cells break rule M1.b
set FILL_CELLS         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Wire capacitance of each corner against the nominal extraction, the usual
# spread of 12% either way, as sign-off times it
set WIRE_CAP_SCALE     {slow 1.12 fast 0.88}

proc read_corner_liberties {} {
    global LIB_SLOW LIB_FAST SRAM_DIR SRAM_MASTERS
    define_corners slow fast
    read_liberty -corner slow $LIB_SLOW
    read_liberty -corner fast $LIB_FAST
    foreach master $SRAM_MASTERS {
        read_liberty -corner slow $SRAM_DIR/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $SRAM_DIR/lib/${master}_fast_1p32V_m55C.lib
    }
}

# Database of a stage with both corners loaded; behind the tree the SDC
# refers its port budgets to the mean clock arrival
proc load_corner_stage {name {sdc ""}} {
    global RESULTS_DIR SDC_FUNC
    read_corner_liberties
    read_db $RESULTS_DIR/$name.odb
    set ::clock_tree_built 1
    if {$sdc eq ""} {
        set sdc $SDC_FUNC
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_wire_values
}

proc report_corners {stage} {
    global REPORTS_DIR
    foreach corner {slow fast} {
        foreach delay {max min} {
            puts "$stage $corner $delay:"
            report_checks -corner $corner -path_delay $delay -format slack_only -digits 3
        }
    }
    report_tns -digits 3
    report_checks -path_delay max -group_path_count 5 -digits 3 > $REPORTS_DIR/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $REPORTS_DIR/${stage}_hold.rpt
}

# Copy of a nominal SPEF file with the capacitance unit of one corner
proc write_corner_spef {nominal corner out} {
    global WIRE_CAP_SCALE
    set scale [dict get $WIRE_CAP_SCALE $corner]
    exec awk -v scale=$scale {$1 == "*C_UNIT" && !done {$2 = $2 * scale; done = 1} {print}} \
        $nominal > $out
}

# Extraction of the routed database, read back for each corner
proc read_corner_parasitics {name} {
    global RESULTS_DIR RCX_RULES WIRE_CAP_SCALE
    set dir $RESULTS_DIR/parasitics
    file mkdir $dir
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $dir/$name.nominal.spef
    foreach corner [dict keys $WIRE_CAP_SCALE] {
        write_corner_spef $dir/$name.nominal.spef $corner $dir/$name.$corner.spef
        read_spef -corner $corner $dir/$name.$corner.spef
    }
}
