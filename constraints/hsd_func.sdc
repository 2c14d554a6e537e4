# ============================================================================
# hsd_func.sdc   Functional mode constraints of hsd_top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 8.51  -waveform {0 4.255} [get_ports clk]

# reg_clk is divided from the source of clk and every rising edge meets one
# of clk at the pins, so the two are timed together (one clk period at most)
create_clock -name reg_clk -period 17.02 -waveform {0 8.51}  [get_ports reg_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The chip may skew the two clock pins by up to 100 ps at either corner, so
# paths between the clocks carry that on top of the uncertainty above
set_clock_uncertainty -from clk     -to reg_clk -setup 0.35
set_clock_uncertainty -from clk     -to reg_clk -hold  0.15
set_clock_uncertainty -from reg_clk -to clk     -setup 0.35
set_clock_uncertainty -from reg_clk -to clk     -hold  0.15

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation holds scan off, so the resets pass their
# synchronizers and the SRAM enables are live
set_case_analysis 0 [get_ports scan_mode]

# Shift enable low, so every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.030 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                           s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {s_code_tdata* s_code_tvalid s_code_tlast m_resid_tready
                               s_resid_tdata* s_resid_tvalid s_resid_tlast
                               s_prev_tdata* s_prev_tvalid s_prev_tlast m_sample_tready}]
set stream_outputs [get_ports {s_code_tready m_resid_tdata* m_resid_tvalid m_resid_tlast
                               s_resid_tready s_prev_tready
                               m_sample_tdata* m_sample_tvalid m_sample_tlast}]
set axil_inputs    [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
                               s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid
                               s_axil_rready}]
set axil_outputs   [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                               s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]

# Chains 0 to 6 hold clk flops, chain 7 the reg_clk flops
set scan_core_inputs      [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2]
                                      scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                      scan_out[4] scan_out[5] scan_out[6]}]
set scan_register_inputs  [get_ports {scan_in[7]}]
set scan_register_outputs [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers, which the
# sign-off procedure finds once the clock tree is built (plain -clock before it)
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Streams, from the DMA engine beside the block
set_input_delay  {*}$core_clock -max 3.4 $stream_inputs
set_input_delay  {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 3.4 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# AXI4-Lite and interrupt, from the control fabric
set_input_delay  {*}$register_clock -max 7.7 $axil_inputs
set_input_delay  {*}$register_clock -min 0.0 $axil_inputs
set_output_delay {*}$register_clock -max 7.7 $axil_outputs
set_output_delay {*}$register_clock -min 0.0 $axil_outputs

# Scan ports, a quarter of their clock's period
set_input_delay  {*}$core_clock     -max 2.1275 $scan_core_inputs
set_input_delay  {*}$core_clock     -min 0.0    $scan_core_inputs
set_output_delay {*}$core_clock     -max 2.1275 $scan_core_outputs
set_output_delay {*}$core_clock     -min 0.0    $scan_core_outputs
set_input_delay  {*}$register_clock -max 4.255  $scan_register_inputs
set_input_delay  {*}$register_clock -min 0.0    $scan_register_inputs
set_output_delay {*}$register_clock -max 4.255  $scan_register_outputs
set_output_delay {*}$register_clock -min 0.0    $scan_register_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n are asserted asynchronously, released through two-flop
# synchronizers and also sampled as levels, so they get the port budget of
# their domain and a bound in place of the clock relation
set_input_delay {*}$core_clock     -max 2.1275 [get_ports rst_n]
set_input_delay {*}$core_clock     -min 0.0    [get_ports rst_n]
set_input_delay {*}$register_clock -max 4.255  [get_ports reg_rst_n]
set_input_delay {*}$register_clock -min 0.0    [get_ports reg_rst_n]

# Asynchronous assertion: the pin reaches every synchronizer within one clk
# period, whichever clock edge it follows. Synthesis reads the constraints
# with reset_exceptions at 0 and leaves both lines out: it keeps the enable
# multiplexer of every register whose enable lies on a path under an
# exception, and through the scan bypass of the reset and the flops'
# asynchronous clears nearly every enable does, so no clock gate would be
# built. The paths stay timed there against clk, which is the stricter
if {![info exists reset_exceptions] || $reset_exceptions} {
    set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]

    # No hold relation exists for an asynchronous assertion
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}
