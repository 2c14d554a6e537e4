// ============================================================================
// hsd_line_store.v   Previous-line representatives for the lanes
// ============================================================================

module hsd_line_store #(
    parameter LANES = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_mode,
    input  wire                  clear,
    input  wire                  active,
    input  wire [9:0]            nx,

    // Previous-line stream
    input  wire [31:0]           s_prev_tdata,
    input  wire                  s_prev_tvalid,
    output wire                  s_prev_tready,

    // Lane operands
    input  wire [2*LANES-1:0]    above_pop,
    output wire [16*LANES-1:0]   above_head,
    output wire [16*LANES-1:0]   above_second,
    output wire [3:0]            above_count,

    // A beat or a read still in flight
    output wire                  clock_request
);

    localparam PAIRS = (LANES + 1) / 2;
    localparam DEPTH = LANES + 2;

    // ------------------------------------------------------------------------
    // Stream intake
    // ------------------------------------------------------------------------

    reg        beat_valid;
    reg [31:0] beat_data;
    reg [1:0]  beat_pair;
    reg [1:0]  next_pair;
    reg [9:0]  write_x;
    reg [9:0]  read_x;
    reg [10:0] words_ahead;
    reg [1:0]  read_pending;

    wire       read_now;
    wire       write_now = beat_valid & ~read_now & (words_ahead < {1'b0, nx});
    wire       word_done = write_now & (beat_pair == PAIRS - 1);

    assign s_prev_tready = active & (~beat_valid | write_now);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            next_pair  <= 2'd0;
        end else if (clear) begin
            beat_valid <= 1'b0;
            next_pair  <= 2'd0;
        end else if (s_prev_tready) begin
            beat_valid <= s_prev_tvalid;
            if (s_prev_tvalid) begin
                next_pair <= (next_pair == PAIRS - 1) ? 2'd0 : next_pair + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (s_prev_tready & s_prev_tvalid) begin
            beat_data <= s_prev_tdata;
            beat_pair <= next_pair;
        end
    end

    // ------------------------------------------------------------------------
    // Read and write sequencing
    // ------------------------------------------------------------------------

    wire [3:0] fifo_count [0:LANES-1];
    reg        room;
    integer    lane_index;

    // The stream writes a word only after its old contents were read
    always @(*) begin
        room = 1'b1;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            if (fifo_count[lane_index] + {2'd0, read_pending[0]} + {2'd0, read_pending[1]} >= DEPTH) begin
                room = 1'b0;
            end
        end
    end

    assign read_now = active & room & (words_ahead != 11'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_x      <= 10'd0;
            read_x       <= 10'd0;
            words_ahead  <= 11'd0;
            read_pending <= 2'd0;
        end else if (clear) begin
            write_x      <= 10'd0;
            read_x       <= 10'd0;
            words_ahead  <= 11'd0;
            read_pending <= 2'd0;
        end else begin
            read_pending <= {read_pending[0], read_now};
            words_ahead  <= words_ahead + {10'd0, word_done} - {10'd0, read_now};
            if (word_done) begin
                write_x <= (write_x == nx - 10'd1) ? 10'd0 : write_x + 10'd1;
            end
            if (read_now) begin
                read_x <= (read_x == nx - 10'd1) ? 10'd0 : read_x + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line SRAMs, one per lane pair
    // ------------------------------------------------------------------------

    wire [32*PAIRS-1:0] read_word;
    wire [PAIRS-1:0]    sram_read_pending;

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
            wire write_pair = write_now & (beat_pair == pair);

            hsd_sram_1p_512x32 u_sram (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_mode    (scan_mode),
                .enable       (read_now | write_pair),
                .write        (write_pair),
                .address      (read_now ? read_x[8:0] : write_x[8:0]),
                .write_data   (beat_data),
                .read_data    (read_word[32*pair+:32]),
                .read_pending (sram_read_pending[pair])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane FIFOs
    // ------------------------------------------------------------------------

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            hsd_word_fifo #(
                .WIDTH (16),
                .DEPTH (DEPTH)
            ) u_fifo (
                .clk       (clk),
                .rst_n     (rst_n),
                .clear     (clear),
                .push      (read_pending[1]),
                .push_data (read_word[16*lane+:16]),
                .pop       (above_pop[2*lane+:2]),
                .head      (above_head[16*lane+:16]),
                .second    (above_second[16*lane+:16]),
                .count     (fifo_count[lane])
            );
        end
    endgenerate

    assign above_count = fifo_count[0];

    // ------------------------------------------------------------------------
    // Clock request
    // ------------------------------------------------------------------------

    assign clock_request = beat_valid | |read_pending | |sram_read_pending;

endmodule
