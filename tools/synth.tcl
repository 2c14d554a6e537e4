# ============================================================================
# synth.tcl   Synthesis of hsd_top with gatesyn
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set top        $env(SYNTH_TOP)
set sources    $env(SYNTH_FILES)
set lanes      $env(SYNTH_LANES)
set out_dir    $env(SYNTH_OUT)
set sdc_file   $env(SYNTH_SDC)
set platform   $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros     $env(SYNTH_MACROS)

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram_views/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_views/lef/$macro.lef
}

# Scan flops are swapped in after the floorplan, and the kit bars the rest.
# Clock gates are the latch-based one with a test enable
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top -parameter LANES=$lanes {*}$sources

# The history file keeps its border, so that every cell of it, flops and
# muxes alike, carries its instance path into the flat netlist
set_keep_hierarchy hsd_history_file

# Keep every register of the text, so that the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints leave out the reset ports' exceptions when this is 0: an
# enable on a path under an exception keeps its multiplexer, and the
# asynchronous clears put nearly every enable on the reset ports' paths
set reset_exceptions 0
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The unit gates of the RTL stay, the always-open one too
set_dont_touch [get_cells {u_decoder_gate.u_cell u_predictor_gate.u_cell u_core_gate.u_cell}]

# Gates from the registers' load enables, for sets of at least
# gate_min_bits bits. None for the history file, which stays flops and
# multiplexers without latches, for the register bank on reg_clk, or for
# the decoder's loop, whose enables come late in the cycle: the window
# bits and fill with the accumulator and code state. The unit gate covers
# those. The window's word buffer and word count load on the stream
# handshake, and the lanes' stage 6 weights on the phase count, which are
# early, so they take gates. The SRAMs' capture registers get none either:
# the layout puts each SRAM clock pin behind the same gate as its capture
# registers, so that the read path sees no skew between branches
set gate_min_bits [expr {[info exists env(SYNTH_GATE_MIN_BITS)] ? $env(SYNTH_GATE_MIN_BITS) : 8}]
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $gate_min_bits -except {
    u_predictor.u_history/*
    u_regbank.*
    u_decoder.u_window.bits
    u_decoder.u_window.fill
    u_decoder.u_window.window_bad
    u_decoder.sigma_*
    u_decoder.gamma
    u_decoder.t
    u_decoder.u_accumulators.read_data
    u_predictor.u_line_store.g_pair*.u_sram.read_data
    u_predictor.u_weight_store.u_*.read_data
    u_predictor.u_carry_store.u_*.read_data
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/synth_stages
write_hints $out_dir/synth_hints

report_results
write_register_record $out_dir/synth_registers.tsv
report_cell_usage         > $out_dir/synth_cells.rpt
report_design_area        > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt

write_netlist -flat -paths $out_dir/synth.v
