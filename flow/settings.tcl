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

# Outline: the standard-cell area of the final database after scan, clock
# tree and repair, which with the macros fills 56% of the core. Sized for
# 1,403,000 um2 the core has 4,834 sites and 437 rows, a die of 3,912,687
# um2 inside the outline of 3,914,000 um2, and it holds 1,383,900 to
# 1,403,000 um2 of final cells at 55.5 to 56.0%
set PLACED_CELL_AREA   1403000

# Growth from detailed placement to the final database, which the
# floorplan check adds to a placed layout: 4.4% in the gated trial, for the
# clock tree to 800 gates and the hold cells of its branches
set CLOCK_ALLOWANCE    1.044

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
# Clock gates
# ----------------------------------------------------------------------------

# The kit's latch-based gate with a test enable, in the RTL and inferred
set CLOCK_GATE_CELL    sg13g2_slgcp_1

# Unit gates of the RTL on clk. Sinks that synthesis gave no gate of their
# own get an always-on gate per group, so that every sink of clk, SRAM
# clock pins included, is two gates from the root and the tree builder
# balances like branches. The builder puts a root buffer and leaf buffers
# of at most 7 sinks behind every gate, so a group of 16 takes fewer
# buffers than two groups of 8, and half the gates and ties
set LEVEL_CLOCK        clk
set UNIT_GATE_PATTERN  {u_*_gate.u_cell}
set UNIT_GATE_COUNT    3
set LEVEL_GROUP_SIZE   16
set LEVEL_GATE_PATTERN {*_level_*}
set LEVEL_GATE_TIE     sg13g2_tiehi
set LEVEL_GATE_TIE_PIN L_HI

# ----------------------------------------------------------------------------
# Core reset tree
# ----------------------------------------------------------------------------

# Last stage of the core reset synchronizer, and the tree that the flow
# builds behind its scan bypass after placement: at most 8 loads a buffer,
# the kit's fanout limit, which takes about 1,200 flops through four levels
set RESET_TREE_SOURCE    {u_core_reset.stage_second*}
set RESET_TREE_FANOUT    8
set RESET_TREE_LEAF_CELL sg13g2_buf_4
set RESET_TREE_CELL      sg13g2_buf_8
set RESET_TREE_REPAIR_CELLS {sg13g2_buf_*}
set RESET_TREE_BYPASS_CELLS {sg13g2_mux2_*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Target density of global placement. On release 3.0's smaller core, at
# 0.62 the first global route ended with two gcell edges one track over
# their reserve, in a patch of unnamed logic at (446, 534) to (475, 563)
# um that the router read at 105% of what it can fill, before and after
# repair; more rounds of the router did not clear them
set PLACE_DENSITY      0.60

# Routing demand over capacity that routability-driven placement aims for.
# At the default of 1.0 the entropy decoder's low-entropy tables, which all
# read the head of the bit window, overflowed the global route by 16 to 53
# gcell edges after the clock tree; at 0.8 by none to 2, and at 0.75 by
# none. Without the buffers that global placement used to keep, the design
# rule buffers join the placement after it has spread, and at 0.75 the
# repaired global route left 2 to 23 edges one track over beside the
# decoder's tables, at (320, 480) to (590, 700) um; at 0.70 none. The
# window of three words adds 64 flops and wider shifters there, and at 0.70
# the first route of its layouts rose to 0.9 to 1.3% of the die above what
# detailed routing can fill, and the repaired route left one edge over at
# (446, 563) um on two cores; at 0.68 none
set PLACE_ROUTE_TARGET 0.68

# Global placement first keeps each lane, and the history file, inside a
# region of its own, given as boxes (x0 y0 x1 y1) and sized for about 65%
# of the unit's cells. Each edge of a box is written as an edge of the core
# or of a placed SRAM and an offset in um, so that the boxes follow the
# outline. The offsets give release 3.0's boxes on its outline. The lanes
# fill the centre between the line SRAMs, weight SRAM 1 and carry SRAM 0,
# and the history file stands where the three lanes meet, at the west end
# of the room between the east stacks. A lane also takes the unnamed logic
# whose nearest named load is one of its registers. The history file keeps
# its hierarchy, so its own cells are named, and the lane logic that only it
# loads stays free. The lanes' regions are then lifted and the placement
# settles, which gave back all but 1% of the wirelength that the regions
# cost while every lane stayed in one piece
set PLACE_REGIONS {
    lane_0   {u_predictor.g_lane\[0\].*}  fan_in  first  {
        {line_1.x1+36.96  weight_1.y0-319.22  weight_1.x0+56.80  weight_1.y0-66.22}
        {line_1.x1+36.96  weight_1.y0-66.22   weight_1.x0-43.20  accumulator.y0-89.56}
        {line_1.x1+176.96 weight_1.y0-439.22  carry_0.x0-272.08  weight_1.y0-319.22}
    }
    lane_1   {u_predictor.g_lane\[1\].*}  fan_in  first  {
        {carry_0.x0+17.92 carry_0.y1+91.37    core.x1-17.92      weight_1.y0-89.22}
    }
    lane_2   {u_predictor.g_lane\[2\].*}  fan_in  first  {
        {line_1.x1+36.96  line_1.y1+217.32    carry_0.x0-42.08   carry_0.y1+171.37}
        {line_1.x1+96.96  line_1.y1+77.32     carry_0.x0-102.08  line_1.y1+217.32}
        {line_1.x1+176.96 carry_0.y1+171.37   carry_0.x0-272.08  weight_1.y0-439.22}
    }
    history  {u_predictor.u_history.*}    named   whole  {
        {carry_0.x0-272.08 carry_0.y1+171.37  carry_0.x0-12.08   weight_1.y0-319.22}
    }
}

# Outer and inner SRAM of each east stack, and the width of the soft
# blockage along the inner one's west side. Without it the wires of the
# weight channel overflowed the global route at weight SRAM 1's corner. At
# 60 um the gated design, whose channel wires all leave by the west end,
# left one edge over at carry SRAM 0's corner. Release 4.0's trials on
# smaller cores all used 110 um
set CHANNEL_STACKS {
    u_predictor.u_weight_store.u_low.u_macro  u_predictor.u_weight_store.u_high.u_macro
    u_predictor.u_carry_store.u_high.u_macro  u_predictor.u_carry_store.u_low.u_macro
}
set MOUTH_DEPTH        110

# Timing-driven global placement repairs at overflows of 0.3 and 0.18 and
# keeps what it adds below this overflow. At 0.1 neither phase keeps a
# repair: release 3.0 kept 57,172 um2 from a repair at overflow 0.29, while
# the cells still spread. The design rules are repaired once after global
# placement, and setup at detailed placement
set PLACE_KEEP_REPAIR_OVERFLOW 0.1

# Constant SRAM pins on one tie: at most the kit's fanout limit, over at
# most this span of the SRAM's edge in um
set TIE_FANOUT         8
set TIE_SPAN           20

# Setup margin of detailed placement. On release 3.0's final layout the
# placement estimate reads the 200 worst endpoints 0.15 ns worse on
# average than the slow corner's extraction (flow/margin_gaps.tcl), and the
# repair adds 1 to 1.5% of the period of its own for the wires to come, so
# the repair may stop short of 0; the clock tree stage repairs to its own
# margin. At -0.10 the trial's placement ended 19,000 um2 smaller
set SETUP_MARGIN       -0.10
set AREA_PER_PERIOD    0.5

# Worst setup slack that placement may leave, about 5% of the clk period
set SETUP_SLACK_TARGET -0.43
set PLACE_SEED         1
set PORT_BUFFER        sg13g2_buf_4
set DONT_USE_CELLS     {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group on each point of a grid over the core, pitch in um. Groups
# whose point falls on an SRAM move to its edge, which leaves the cells
# beside them farther out than the grid alone would. On the trial
# placement a pitch of 280 um left one cell 205 um from its nearest
# group, 270 um left 191 um. On release 3.0's outline 270 um left 216.7
# um. The stage stops when a cell lies farther than SPARE_REACH from
# every group
set SPARE_PITCH        250
set SPARE_REACH        200

# Gates of a group by name and master
set SPARE_GATES {
    inv_0   sg13g2_inv_1
    inv_1   sg13g2_inv_1
    nand2   sg13g2_nand2_1
    nor2    sg13g2_nor2_1
    mux2    sg13g2_mux2_1
    aoi21   sg13g2_a21oi_1
    flop    sg13g2_dfrbpq_1
}

# Inputs that are not tied low. The flop stays on a clock net, that of
# the nearest always-on gate of the second level, so that the clock tree
# reaches it
set SPARE_PIN_NETS {
    CLK      clock
    RESET_B  high
}
set SPARE_CLOCK        clk
set SPARE_TIE_LOW      sg13g2_tielo
set SPARE_TIE_HIGH     sg13g2_tiehi

# Loads on one tie output, the default_max_fanout of the kit's Liberty
set SPARE_TIE_FANOUT   8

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
