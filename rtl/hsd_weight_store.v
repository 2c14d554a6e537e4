// ============================================================================
// hsd_weight_store.v   Band weights kept between lines
// ============================================================================

module hsd_weight_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [113:0] write_data,
    output wire [113:0] read_data,
    output wire         read_pending
);

    wire [63:0] read_low;
    wire [63:0] read_high;
    wire        read_pending_low;
    wire        read_pending_high;

    assign read_data    = {read_high[56:0], read_low[56:0]};
    assign read_pending = read_pending_low | read_pending_high;

    // Directional weights low, spectral weights high
    hsd_sram_1p_256x64 u_low (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .enable       (enable),
        .write        (write),
        .address      (address),
        .write_data   ({7'd0, write_data[56:0]}),
        .read_data    (read_low),
        .read_pending (read_pending_low)
    );

    hsd_sram_1p_256x64 u_high (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .enable       (enable),
        .write        (write),
        .address      (address),
        .write_data   ({7'd0, write_data[113:57]}),
        .read_data    (read_high),
        .read_pending (read_pending_high)
    );

endmodule
