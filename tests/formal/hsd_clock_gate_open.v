// ============================================================================
// hsd_clock_gate_open.v   Clock gate read as always open, for proofs
// ============================================================================

module hsd_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    assign gated_clk = clk;

endmodule
