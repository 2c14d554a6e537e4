// ============================================================================
// control_reset_tb.sv   Control outputs and gate latches known after reset
// ============================================================================

module control_reset_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic        clk       = 1'b0;
    logic        reg_clk   = 1'b0;
    logic        rst_n     = 1'b0;
    logic        reg_rst_n = 1'b0;

    logic [63:0] s_code_tdata   = '0;
    logic        s_code_tvalid  = 1'b0;
    logic        s_code_tlast   = 1'b0;
    logic        m_resid_tready = 1'b1;
    logic [63:0] s_resid_tdata  = '0;
    logic        s_resid_tvalid = 1'b0;
    logic        s_resid_tlast  = 1'b0;
    logic [31:0] s_prev_tdata   = '0;
    logic        s_prev_tvalid  = 1'b0;
    logic        s_prev_tlast   = 1'b0;
    logic        m_sample_tready = 1'b1;

    logic [7:0]  s_axil_awaddr  = '0;
    logic        s_axil_awvalid = 1'b0;
    logic [31:0] s_axil_wdata   = '0;
    logic [3:0]  s_axil_wstrb   = '0;
    logic        s_axil_wvalid  = 1'b0;
    logic        s_axil_bready  = 1'b1;
    logic [7:0]  s_axil_araddr  = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_rready  = 1'b1;

    logic        scan_en   = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in   = '0;

    wire         s_code_tready;
    wire  [31:0] m_resid_tdata;
    wire         m_resid_tvalid;
    wire         m_resid_tlast;
    wire         s_resid_tready;
    wire         s_prev_tready;
    wire  [63:0] m_sample_tdata;
    wire         m_sample_tvalid;
    wire         m_sample_tlast;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire  [1:0]  s_axil_bresp;
    wire         s_axil_bvalid;
    wire         s_axil_arready;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;
    wire         s_axil_rvalid;
    wire         irq;
    wire  [7:0]  scan_out;

    hsd_top dut (.*);

    // ------------------------------------------------------------------------
    // Clocks, rising edges together
    // ------------------------------------------------------------------------

    always #4.255 clk = ~clk;
    always #8.51  reg_clk = ~reg_clk;

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    wire [12:0] control = {s_code_tready, m_resid_tvalid, m_resid_tlast, s_resid_tready,
                           s_prev_tready, m_sample_tvalid, m_sample_tlast,
                           s_axil_awready, s_axil_wready, s_axil_bvalid,
                           s_axil_arready, s_axil_rvalid, irq};

    string names [13] = '{"s_code_tready", "m_resid_tvalid", "m_resid_tlast", "s_resid_tready",
                          "s_prev_tready", "m_sample_tvalid", "m_sample_tlast",
                          "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                          "s_axil_arready", "s_axil_rvalid", "irq"};

    int unknown = 0;

    // ------------------------------------------------------------------------
    // Clock gate latches, through the probe bound into every gate cell
    // ------------------------------------------------------------------------

    int gate_count    = 0;
    int unknown_gates = 0;
    bit checking      = 1'b0;

    // Resets of 40 clk cycles, over the minimum of 16; then 64 cycles of
    // checks after the two-flop release
    initial begin
`ifdef UNKNOWN_OUTPUT
        force dut.irq = 1'bx;
`endif
        repeat (40) @(posedge clk);
        #1 rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (4) @(posedge clk);
        checking = 1'b1;
        repeat (64) begin
            @(negedge clk);
            foreach (names[index]) begin
                if ($isunknown(control[12 - index])) begin
                    if (unknown < 20) begin
                        $display("control: %s unknown at %0t", names[index], $time);
                    end
                    unknown++;
                end
            end
        end
        checking = 1'b0;
        if (unknown) begin
            $error("control: %0d unknown control output samples after reset", unknown);
        end else begin
            $display("control: 13 control outputs known for 64 cycles after reset");
        end
        if (gate_count == 0) begin
            $error("control: no clock gate found in the netlist");
        end else if (unknown_gates) begin
            $error("control: %0d unknown gate latch samples after reset, of %0d gates",
                   unknown_gates, gate_count);
        end else begin
            $display("control: %0d gate latches known for 64 cycles after reset", gate_count);
        end
        $finish;
    end

endmodule

// ============================================================================
// Probe of one clock gate's latch
// ============================================================================

module gate_latch_probe (
    input wire latch,
    input wire clock
);

    int index;
    wire value;

    initial index = control_reset_tb.gate_count++;

`ifdef UNKNOWN_GATE
    assign value = index == 0 ? 1'bx : latch;
`else
    assign value = latch;
`endif

    // The latch holds while its clock is high, so the value at the falling
    // edge is the one that the high phase passed
    always @(negedge clock) begin
        if (control_reset_tb.checking && $isunknown(value)) begin
            if (control_reset_tb.unknown_gates < 20) begin
                $display("control: gate latch %m unknown at %0t", $time);
            end
            control_reset_tb.unknown_gates++;
        end
    end

endmodule

// The kit's gate cell names its latch output int_fwire_int_GATE
bind sg13g2_slgcp_1 gate_latch_probe u_probe (.latch(int_fwire_int_GATE), .clock(CLK));
