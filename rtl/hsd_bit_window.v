// ============================================================================
// hsd_bit_window.v   Backward bit window over the code stream
// ============================================================================

module hsd_bit_window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         active,
    input  wire         drain,
    input  wire [31:0]  cfg_segment_words,

    // Compressed segment, last word first
    input  wire [63:0]  s_code_tdata,
    input  wire         s_code_tvalid,
    output wire         s_code_tready,
    input  wire         s_code_tlast,

    // Bits consumed this cycle
    input  wire         shift_one,
    input  wire [6:0]   shift,

    // Window head, oldest segment bit last
    output wire [127:0] window,
    output reg  [7:0]   fill,
    output wire [7:0]   good_bits,
    output wire         bad_ahead,
    output wire         stream_done,
    output wire         bits_left,
    output wire         drained,
    output wire         buffered,
    output reg  [31:0]  words_read
);

    reg  [63:0]  buffer;
    reg          buffer_valid;
    reg          buffer_bad;
    reg          window_bad;
    reg          tlast_seen;
    reg  [191:0] bits;

    wire         ended;
    wire         refill;
    wire         take;
    wire         beat_bad;
    wire [191:0] inserted;
    wire [191:0] stepped;

    // ========================================================================
    // Input word buffer
    // ========================================================================

    assign ended         = (words_read == cfg_segment_words) || tlast_seen;
    assign refill        = buffer_valid && (fill <= 8'd128) && !drain;
    assign s_code_tready = active && !ended && (drain || !buffer_valid || refill);
    assign take          = s_code_tvalid && s_code_tready;

    // Beat W-1 must carry tlast, and no other beat
    assign beat_bad = s_code_tlast != (words_read == cfg_segment_words - 32'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
            buffer_bad   <= 1'b0;
            tlast_seen   <= 1'b0;
        end else if (start) begin
            buffer_valid <= 1'b0;
            buffer_bad   <= 1'b0;
            tlast_seen   <= 1'b0;
        end else begin
            if (take) begin
                tlast_seen <= s_code_tlast;
            end
            if (take && !drain) begin
                buffer_valid <= 1'b1;
                buffer_bad   <= beat_bad;
            end else if (refill || drain) begin
                buffer_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (take) begin
            buffer <= s_code_tdata;
        end
    end

    // A pass result, so cleared by the start alone
    always @(posedge clk) begin
        if (start) begin
            words_read <= 32'd0;
        end else if (take) begin
            words_read <= words_read + 32'd1;
        end
    end

    // ========================================================================
    // Window
    // ========================================================================

    // The buffer word lands above the valid bits before the shift, so the
    // refill position never waits for the shift amount. The window holds
    // three words, so that a word is taken whenever 64 bits are free and a
    // run of long steps never drains the window. The single bit shift is
    // known early and goes first.
    assign inserted = refill ? {128'd0, buffer} << fill : 192'd0;
    assign stepped  = shift_one ? (bits | inserted) >> 1 : bits | inserted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill       <= 8'd0;
            window_bad <= 1'b0;
        end else if (start) begin
            fill       <= 8'd0;
            window_bad <= 1'b0;
        end else begin
            fill <= fill + (refill ? 8'd64 : 8'd0) - {7'd0, shift_one} - {1'b0, shift};
            if (refill) begin
                window_bad <= buffer_bad;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            bits <= 192'd0;
        end else begin
            bits <= stepped >> shift;
        end
    end

    assign window = bits[127:0];

    // ========================================================================
    // Status
    // ========================================================================

    // A bad beat is the last one taken, so it sits on top of the window
    assign good_bits   = window_bad ? fill - 8'd64 : fill;
    assign bad_ahead   = window_bad;
    assign stream_done = ended && !buffer_valid;
    assign bits_left   = (fill != 8'd0) || buffer_valid || (words_read != cfg_segment_words);
    assign drained     = ended;
    assign buffered    = buffer_valid;

endmodule
