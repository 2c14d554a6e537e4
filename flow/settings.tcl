# ============================================================================
# settings.tcl   Physical flow settings of the hsd level
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set DESIGN_NAME        hsd_top
set PLATFORM_DIR       $::env(FLOW_HOME)/platforms/ihp-sg13g2
set SRAM_DIR           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set TECH_LEF           $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF             $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set LIB_SLOW           $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set SRAM_MASTERS       {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                        RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set SDC_FUNC           constraints/hsd_func.sdc
set SDC_SHIFT          constraints/hsd_shift.sdc
set RCX_RULES          $PLATFORM_DIR/IHP_rcx_patterns.rules

# Resistance of one cut in the technology LEF, in ohms
set VIA_RESISTANCE     {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2}
set NUM_CORES          4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set CORE_UTILIZATION   56
set UTILIZATION_TOLERANCE 2
set DIE_ASPECT_RATIO   1.4
set CORE_MARGIN        10
set PLACE_SITE         CoreSite

# Outline frozen with the RTL: the standard-cell area of the final database
# after scan, clock tree and repair, which with the macros fills 56% of the
# core
set PLACED_CELL_AREA   1404000

# Growth from detailed placement to the final database at the freeze, which
# the floorplan check adds to a placed layout
set CLOCK_ALLOWANCE    1.02

# Keep-outs round each SRAM, wider on its pin edge
set MACRO_HALO_PINS    20
set MACRO_HALO_OTHER   10

# Room between the two SRAMs of a stacked pair, for the outer one's capture
# registers and its wires to the channel's west end
set MACRO_CHANNEL      100

# Role, master, instance pattern, place and orientation. Instances of one
# master are taken in the order of their names
set MACRO_PLACEMENT {
    accumulator  RM_IHPSG13_2P_256x32_c2_bm_bist  *                north       R0
    weight_0     RM_IHPSG13_1P_256x64_c2_bm_bist  *u_low*          north_east  R0
    weight_1     RM_IHPSG13_1P_256x64_c2_bm_bist  *u_high*         east_upper  R0
    line_0       RM_IHPSG13_1P_512x32_c2_bm_bist  *g_pair?0?.*     south_west  MX
    line_1       RM_IHPSG13_1P_512x32_c2_bm_bist  *g_pair?1?.*     south       MX
    carry_0      RM_IHPSG13_2P_512x32_c2_bm_bist  *u_low*          east_lower  MX
    carry_1      RM_IHPSG13_2P_512x32_c2_bm_bist  *u_high*         south_east  MX
}

# Pins by edge, in the order along the edge (west from north to south)
set IO_PLACER_H        Metal3
set IO_PLACER_V        Metal2
set PINS_NORTH         {s_axil_* irq clk reg_clk rst_n reg_rst_n}
set PINS_WEST_NORTH    {s_code_* m_resid_*}
set PINS_WEST_SOUTH    {s_resid_* s_prev_* m_sample_*}
set PINS_EAST          {scan_*}

# Tracks on the cells' grid
set TRACKS {
    Metal1  0.48  0.42
    Metal2  0.48  0.42
    Metal3  0.48  0.42
    Metal4  0.48  0.42
    Metal5  0.48  0.42
    TopMetal1 2.28 2.28
    TopMetal2 4.0  4.0
}

set MIN_ROUTING_LAYER  Metal2
set MAX_ROUTING_LAYER  Metal5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set PDN_RAIL_WIDTH     0.44
set PDN_TM1_WIDTH      2.2
# Half the kit's pitch: at 75.6 um the rails between straps dropped 3.6% in
# a static estimate of the placed design, at 37.8 um under 2%
set PDN_TM1_PITCH      37.8
set PDN_TM1_OFFSET     13.6

# Core Metal5 straps centred between rails, a pair every twenty rows
set PDN_M5_WIDTH       1.6
set PDN_M5_PITCH       75.6
set PDN_M5_OFFSET      9.45
set PDN_M5_SPACING     32.42
set PDN_MACRO_M5_PITCH 20.0
set PDN_PIN_LAYER      TopMetal1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set SCAN_CHAINS        8
set SCAN_REGISTER_CHAINS 1

# Flop and scan twin, with the scan data and enable pins
set SCAN_CELLS {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}
set SCAN_DATA_PIN      SCD
set SCAN_ENABLE_PIN    SCE

# First stages of synchronizers, which never end a chain
set SYNC_FIRST_STAGE   {*.stage_first*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set PLACE_DENSITY      0.62
set SETUP_MARGIN       0.05

# Worst setup slack that placement may leave, about 5% of the clk period
set SETUP_SLACK_TARGET -0.43
set PLACE_SEED         1
set PORT_BUFFER        sg13g2_buf_4
set DONT_USE_CELLS     {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

# Name, start cells and end cells (flat names, * for any)
set PATH_GROUPS {
    lane_stage_1     *          {*.u_lane.sigma* *.u_lane.diff_* *.u_lane.local_sum*}
    lane_stage_2     *          {*.u_lane.partial_* *.u_lane.delta_scaled*}
    lane_stage_3     *          {*.u_lane.sample_high* *.u_lane.sample_double* *.u_lane.sample_predicted* *.u_lane.half_scaled*}
    lane_stage_4     *          {*.u_lane.theta* *.u_lane.low_limited* *.u_lane.rep_partial*}
    lane_stage_5     *          {*.u_lane.sample_clipped* *.u_lane.q_sign* *.u_lane.error* *.u_lane.recon_raw* *.u_lane.q_positive*}
    lane_stage_6     *          {*.u_lane.weight_* *.u_lane.west*}
    decoder_loop     u_decoder.*  {u_decoder.sigma* u_decoder.gamma* u_decoder.t\[* u_decoder.u_window.*}
    history_read     *u_history.entry*  *
    sram_capture     *.u_macro  *
}
