// ============================================================================
// hsd_sram_2p_512x32.v   Carry SRAM wrapper, read port A, write port B
// ============================================================================

module hsd_sram_2p_512x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output reg  [31:0] read_data,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    output reg         read_pending
);

    wire        read_memory_enable;
    wire        write_memory_enable;
    wire [31:0] macro_data;
    wire [31:0] unused_data;

    // Scan shift would otherwise write random words
    assign read_memory_enable = read_enable & ~scan_mode;
    assign write_memory_enable = write_enable & ~scan_mode;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_memory_enable),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (read_address),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write_memory_enable),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Read capture. The flag is a term of the unit clock gates' enables, so
    // it is reset with the core to leave those gates known after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_memory_enable;
        end
    end

    always @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_data;
        end
    end

endmodule
