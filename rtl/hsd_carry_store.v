// ============================================================================
// hsd_carry_store.v   Differences carried between band groups
// ============================================================================

module hsd_carry_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output wire [56:0] read_data,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [56:0] write_data,
    output wire        read_pending
);

    wire [63:0] read_word;
    wire [63:0] write_word = {7'd0, write_data};
    wire [1:0]  half_read_pending;

    assign read_data    = read_word[56:0];
    assign read_pending = |half_read_pending;

    hsd_sram_2p_512x32 u_low (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_word[31:0]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_word[31:0]),
        .read_pending  (half_read_pending[0])
    );

    hsd_sram_2p_512x32 u_high (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_word[63:32]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_word[63:32]),
        .read_pending  (half_read_pending[1])
    );

endmodule
