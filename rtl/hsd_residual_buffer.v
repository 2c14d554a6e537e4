// ============================================================================
// hsd_residual_buffer.v   Residual stream split into lane FIFOs
// ============================================================================

module hsd_residual_buffer #(
    parameter LANES = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  clear,
    input  wire                  active,
    input  wire [9:0]            nx,
    input  wire [8:0]            nz,

    // Residual stream
    input  wire [63:0]           s_resid_tdata,
    input  wire                  s_resid_tvalid,
    output wire                  s_resid_tready,

    // Lane operands
    input  wire [LANES-1:0]      resid_pop,
    output wire [16*LANES-1:0]   resid_head,

    // Whole pixels buffered
    input  wire                  task_taken,
    output wire                  task_ready,

    // A beat still to be split
    output wire                  clock_request
);

    // ------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------

    reg        beat_valid;
    reg [63:0] beat_data;
    reg [1:0]  beat_slot;

    assign s_resid_tready = active & ~beat_valid;
    assign clock_request  = beat_valid;

    // ------------------------------------------------------------------------
    // Band, pixel and group position
    // ------------------------------------------------------------------------

    reg [1:0] band;
    reg [9:0] x;
    reg [8:0] group_base;
    reg [3:0] tasks_buffered;

    wire [8:0] bands_left  = nz - group_base;
    wire       group_last  = (bands_left <= LANES);
    wire [1:0] band_last   = group_last ? bands_left[1:0] - 2'd1 : LANES - 1;
    wire       pixel_done  = (band == band_last);
    wire       line_done   = pixel_done & (x == nx - 10'd1) & group_last;

    wire [15:0] residual = beat_data[16*beat_slot+:16];

    wire [3:0] fifo_count [0:LANES-1];
    reg        target_full;
    integer    lane_index;

    always @(*) begin
        target_full = 1'b0;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            if (band == lane_index && fifo_count[lane_index] == lane_index + 2) begin
                target_full = 1'b1;
            end
        end
    end

    wire dispatch = beat_valid & ~target_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_slot  <= 2'd0;
            band       <= 2'd0;
            x          <= 10'd0;
            group_base <= 9'd0;
        end else if (clear) begin
            beat_valid <= 1'b0;
            beat_slot  <= 2'd0;
            band       <= 2'd0;
            x          <= 10'd0;
            group_base <= 9'd0;
        end else if (s_resid_tready) begin
            beat_valid <= s_resid_tvalid;
            beat_slot  <= 2'd0;
        end else if (dispatch) begin
            beat_slot <= beat_slot + 2'd1;
            if (beat_slot == 2'd3 || line_done) begin
                beat_valid <= 1'b0;
            end
            if (!pixel_done) begin
                band <= band + 2'd1;
            end else begin
                band <= 2'd0;
                if (x != nx - 10'd1) begin
                    x <= x + 10'd1;
                end else begin
                    x          <= 10'd0;
                    group_base <= group_last ? 9'd0 : group_base + LANES;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (s_resid_tready & s_resid_tvalid) begin
            beat_data <= s_resid_tdata;
        end
    end

    // ------------------------------------------------------------------------
    // Pixel count
    // ------------------------------------------------------------------------

    wire pixel_in = dispatch & pixel_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tasks_buffered <= 4'd0;
        end else if (clear) begin
            tasks_buffered <= 4'd0;
        end else begin
            tasks_buffered <= tasks_buffered + {3'd0, pixel_in} - {3'd0, task_taken};
        end
    end

    assign task_ready = (tasks_buffered != 4'd0);

    // ------------------------------------------------------------------------
    // Lane FIFOs
    // ------------------------------------------------------------------------

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [15:0] unused_second;

            hsd_word_fifo #(
                .WIDTH (16),
                .DEPTH (lane + 2)
            ) u_fifo (
                .clk       (clk),
                .rst_n     (rst_n),
                .clear     (clear),
                .push      (dispatch && band == lane),
                .push_data (residual),
                .pop       ({1'b0, resid_pop[lane]}),
                .head      (resid_head[16*lane+:16]),
                .second    (unused_second),
                .count     (fifo_count[lane])
            );
        end
    endgenerate

endmodule
