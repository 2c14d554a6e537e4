// ============================================================================
// hsd_sram_1p_512x32.v   Line SRAM wrapper with read capture
// ============================================================================

module hsd_sram_1p_512x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data,
    output reg         read_pending
);

    wire        memory_enable;
    wire [31:0] macro_data;

    // Scan shift would otherwise write random words
    assign memory_enable = enable & ~scan_mode;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // Read capture. The flag is a term of the unit clock gates' enables, so
    // it is reset with the core to leave those gates known after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= memory_enable & ~write;
        end
    end

    always @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_data;
        end
    end

endmodule
