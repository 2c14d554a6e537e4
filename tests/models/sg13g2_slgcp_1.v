// ============================================================================
// sg13g2_slgcp_1.v   Model of the kit's latch clock gate with test enable
// ============================================================================

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg open;

    // Transparent while CLK is low, so that the enable is held through the
    // high phase and GCLK never glitches
    always @(*) begin
        if (!CLK) begin
            open = GATE | SCE;
        end
    end

    assign GCLK = CLK & open;

endmodule
