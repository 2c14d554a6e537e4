// ============================================================================
// hsd_entropy_decoder.v   Pass 1 hybrid entropy decoder
// ============================================================================

module hsd_entropy_decoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        start,

    // Configuration, stable during the pass
    input  wire [9:0]  cfg_nx,
    input  wire [15:0] cfg_ny,
    input  wire [8:0]  cfg_nz,
    input  wire [5:0]  cfg_umax,
    input  wire [3:0]  cfg_gamma0,
    input  wire [3:0]  cfg_gammastar,
    input  wire [31:0] cfg_segment_words,

    // Pass status
    output wire        busy,
    output wire        clock_request,
    output reg         done,
    output reg         error,
    output reg  [1:0]  error_cause,
    output wire [31:0] words_read,
    output reg  [31:0] error_word,
    output reg  [1:0]  error_step,

    // Compressed segment in, last word first
    input  wire [63:0] s_code_tdata,
    input  wire        s_code_tvalid,
    output wire        s_code_tready,
    input  wire        s_code_tlast,

    // Mapped residuals out, reverse order
    output wire [31:0] m_resid_tdata,
    output wire        m_resid_tvalid,
    input  wire        m_resid_tready,
    output wire        m_resid_tlast
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam [3:0] IDLE   = 4'd0;
    localparam [3:0] MARKER = 4'd1;
    localparam [3:0] ACCUM  = 4'd2;
    localparam [3:0] FLUSH  = 4'd3;
    localparam [3:0] INIT   = 4'd4;
    localparam [3:0] DECODE = 4'd5;
    localparam [3:0] FINISH = 4'd6;
    localparam [3:0] DRAIN  = 4'd7;
    localparam [3:0] CLOSE  = 4'd8;

    localparam [1:0] LENGTH   = 2'd0;
    localparam [1:0] UNDERRUN = 2'd1;
    localparam [1:0] OVERRUN  = 2'd2;
    localparam [1:0] CODEWORD = 2'd3;

    // ========================================================================
    // Derived configuration
    // ========================================================================

    wire [11:0] gamma_top;
    wire [10:0] gamma_half;
    wire [10:0] gamma_first;
    wire [11:0] phase_end;
    wire [4:0]  accumulator_bits;
    wire [28:0] accumulator_mask;
    wire        multi_band;

    assign gamma_top        = 12'd1 << cfg_gammastar;
    assign gamma_half       = gamma_top[11:1];
    assign gamma_first      = 11'd1 << cfg_gamma0;
    assign phase_end        = gamma_top - {1'b0, gamma_first};
    assign accumulator_bits = 5'd18 + {1'b0, cfg_gammastar};
    assign accumulator_mask = ~(29'h1fffffff << accumulator_bits);
    assign multi_band       = cfg_nz != 9'd1;

    // ========================================================================
    // State
    // ========================================================================

    reg  [3:0]  state;
    reg  [3:0]  state_d;
    reg  [1:0]  cause_d;
    reg         fail;

    reg  [3:0]  flush_index;
    reg  [8:0]  band;
    reg  [9:0]  column;
    reg  [15:0] line;
    reg  [24:0] t;
    reg  [10:0] gamma;
    reg         rescale;
    reg  [24:0] line_t;
    reg  [10:0] line_gamma;
    wire [30:0] sigma;

    wire        decoding;
    wire        accum_step;
    wire        fire;
    wire        last_sample;
    wire        band_end;
    wire        band_switch;

    // ========================================================================
    // Bit window
    // ========================================================================

    wire [127:0] window;
    wire [7:0]   fill;
    wire [7:0]   good_bits;
    wire         bad_ahead;
    wire         stream_done;
    wire         bits_left;
    wire         drained;
    wire         buffered;
    reg  [6:0]   shift;

    hsd_bit_window u_window (
        .clk               (clk),
        .rst_n             (rst_n),
        .start             (start),
        .active            (state != IDLE && state != CLOSE),
        .drain             (state == DRAIN),
        .cfg_segment_words (cfg_segment_words),
        .s_code_tdata      (s_code_tdata),
        .s_code_tvalid     (s_code_tvalid),
        .s_code_tready     (s_code_tready),
        .s_code_tlast      (s_code_tlast),
        .shift_one         (fire && rescale),
        .shift             (shift),
        .window            (window),
        .fill              (fill),
        .good_bits         (good_bits),
        .bad_ahead         (bad_ahead),
        .stream_done       (stream_done),
        .bits_left         (bits_left),
        .drained           (drained),
        .buffered          (buffered),
        .words_read        (words_read)
    );

    // ========================================================================
    // Escape values at each codeword length
    // ========================================================================

    wire [351:0] escape_value;
    wire [153:0] escape_length;
    wire [21:0]  escape_bit_after;
    wire [131:0] escape_zeros;
    wire [21:0]  escape_long;
    wire [61:0]  shifted_window;
    wire [37:0]  raw_window;
    reg  [5:0]   umax;
    reg  [4:0]   umax_excess;
    reg  [31:0]  long_mask;
    reg  [6:0]   long_length;

    // Local copies of Umax, so that its fanout stays off the loop
    always @(posedge clk) begin
        if (start) begin
            umax        <= cfg_umax;
            umax_excess <= cfg_umax[4:0] - 5'd8;
            long_mask   <= ~(32'hffffffff << cfg_umax);
            long_length <= {1'b0, cfg_umax} + 7'd16;
        end
    end

    // Umax is 8 to 32
    assign shifted_window = window[69:8] >> umax_excess;
    assign raw_window     = shifted_window[37:0];

    genvar g;
    generate
        for (g = 0; g < 22; g = g + 1) begin : escapes
            hsd_escape_decode u_escape (
                .bits        (window[g +: 33]),
                .raw_bits    (raw_window[g +: 17]),
                .long_mask   (long_mask),
                .long_length (long_length),
                .zeros       (escape_zeros[6 * g +: 6]),
                .long        (escape_long[g]),
                .value       (escape_value[16 * g +: 16]),
                .length      (escape_length[7 * g +: 7]),
                .bit_after   (escape_bit_after[g])
            );
        end
    endgenerate

    // ========================================================================
    // Code choice
    // ========================================================================

    wire        high;
    wire [15:0] code;
    wire [3:0]  k;
    wire [11:0] k_offset;
    wire [31:0] sigma_offset;
    reg  [10:0] gamma_d;
    reg  [24:0] t_d;

    hsd_code_select u_select (
        .clk          (clk),
        .load         (state == INIT || fire),
        .gamma_next   (gamma_d),
        .gamma        (gamma),
        .sigma        (sigma),
        .sigma_offset (sigma_offset),
        .k_offset     (k_offset),
        .high         (high),
        .code         (code),
        .k            (k)
    );

    // ========================================================================
    // Speculative decoders
    // ========================================================================

    wire [15:0] high_delta;
    wire        high_overflow;
    wire [6:0]  high_length;
    wire        high_bit_after;

    hsd_highentropy_decode u_high (
        .bits           (window[48:1]),
        .k              (k),
        .zeros          (escape_zeros[5:0]),
        .long           (escape_long[0]),
        .long_value     (escape_value[15:0]),
        .long_length    (escape_length[6:0]),
        .long_bit_after (escape_bit_after[0]),
        .delta          (high_delta),
        .overflow       (high_overflow),
        .length         (high_length),
        .bit_after      (high_bit_after)
    );

    wire [255:0] low_value;
    wire [15:0]  low_escape;
    wire [79:0]  low_reach;
    wire [111:0] low_length;
    wire [15:0]  low_bit_after;
    wire [15:0]  low_pending;
    wire [63:0]  flush_length;
    wire [15:0]  low_step;
    wire [15:0]  low_flush;
    wire         low_step_enable;
    wire         flush_step;

    generate
        for (g = 0; g < 16; g = g + 1) begin : codes
            hsd_lowentropy_decode #(
                .CODE (g)
            ) u_code (
                .clk              (clk),
                .rst_n            (rst_n),
                .window           (window[21:0]),
                .escape_value     (escape_value),
                .escape_length    (escape_length),
                .escape_bit_after (escape_bit_after),
                .step             (low_step[g]),
                .load_flush       (low_flush[g]),
                .value            (low_value[16 * g +: 16]),
                .escape           (low_escape[g]),
                .reach            (low_reach[5 * g +: 5]),
                .length           (low_length[7 * g +: 7]),
                .bit_after        (low_bit_after[g]),
                .pending          (low_pending[g]),
                .flush_length     (flush_length[4 * g +: 4])
            );

            assign low_step[g]  = low_step_enable && code[g];
            assign low_flush[g] = flush_step && flush_index == g;
        end
    endgenerate

    // ========================================================================
    // Residual selection
    // ========================================================================

    // Symbol limits L of codes 15 down to 0
    localparam [63:0] LIMITS = 64'h0222_2222_4446_68ac;

    reg  [15:0] low_value_selected;
    reg  [6:0]  low_length_selected;
    reg  [4:0]  low_reach_selected;
    reg  [3:0]  low_limit_selected;
    reg         low_bit_selected;

    wire        raw;
    wire [15:0] value;
    wire        escape;
    wire [16:0] escaped;
    wire [15:0] delta;
    wire        overflow;
    wire [6:0]  step_length;
    wire        rescale_bit;

    integer c;

    always @(*) begin
        low_value_selected  = 16'd0;
        low_length_selected = 7'd0;
        low_reach_selected  = 5'd0;
        low_limit_selected  = 4'd0;
        low_bit_selected    = 1'b0;
        for (c = 0; c < 16; c = c + 1) begin
            if (code[c]) begin
                low_value_selected  = low_value_selected | low_value[16 * c +: 16];
                low_length_selected = low_length_selected | low_length[7 * c +: 7];
                low_reach_selected  = low_reach_selected | low_reach[5 * c +: 5];
                low_limit_selected  = low_limit_selected | LIMITS[4 * c +: 4];
                low_bit_selected    = low_bit_selected | low_bit_after[c];
            end
        end
    end

    assign raw         = t == 25'd0;
    assign value       = raw ? window[15:0] : high ? high_delta : low_value_selected;
    assign escape      = !raw && !high && |(code & low_escape);
    assign escaped     = {1'b0, low_value_selected} + {13'd0, low_limit_selected} + 17'd1;
    assign delta       = raw ? window[15:0] : high ? high_delta : escape ? escaped[15:0] : low_value_selected;
    assign step_length = raw ? 7'd16 : high ? high_length : low_length_selected;
    assign overflow    = !raw && (high ? high_overflow : escape && escaped[16]);
    assign rescale_bit = rescale && (high ? high_bit_after : low_bit_selected);

    // ========================================================================
    // Accumulator step back
    // ========================================================================

    // Sigma - 4 delta, or 2 Sigma - bit - 4 delta at a rescale step. Sigma
    // is kept as a sum and a carry word, so the step needs no carry chain:
    // two carry-save rows add the negated escape offset 4 (L + 1) and the
    // negated 4 value + bit, and the two +1 of the negations fill the free
    // carry bits.
    reg  [31:0] sigma_sum;
    reg  [31:0] sigma_carry;
    wire [31:0] sigma_full;
    wire [31:0] scaled_sum;
    wire [31:0] scaled_carry;
    wire [31:0] offset_term;
    wire [31:0] value_term;
    wire [31:0] row_sum;
    wire [31:0] row_carry;
    wire [31:0] next_sum;
    wire [31:0] next_carry;

    assign sigma_full   = sigma_sum + sigma_carry;
    assign sigma        = sigma_full[30:0];
    assign sigma_offset = sigma_sum + sigma_carry + {20'd0, k_offset};

    assign scaled_sum   = rescale ? {sigma_sum[30:0], 1'b0} : sigma_sum;
    assign scaled_carry = rescale ? {sigma_carry[30:0], 1'b0} : sigma_carry;
    assign offset_term  = ~{24'd0, escape ? {2'd0, low_limit_selected} + 6'd1 : 6'd0, 2'b00};
    assign value_term   = ~{14'd0, value, 1'b0, rescale_bit};

    assign row_sum    = scaled_sum ^ scaled_carry ^ offset_term;
    assign row_carry  = {(scaled_sum[30:0] & scaled_carry[30:0])
                         | (scaled_sum[30:0] & offset_term[30:0])
                         | (scaled_carry[30:0] & offset_term[30:0]), 1'b1};
    assign next_sum   = row_sum ^ row_carry ^ value_term;
    assign next_carry = {(row_sum[30:0] & row_carry[30:0])
                         | (row_sum[30:0] & value_term[30:0])
                         | (row_carry[30:0] & value_term[30:0]), 1'b1};

    // ========================================================================
    // Loop control
    // ========================================================================

    wire        packer_ready;
    wire        next_valid_needed;
    wire [6:0]  decode_shift;
    wire        codeword_fits;
    wire        step_fits;
    wire [8:0]  headroom;
    wire [8:0]  short_headroom;
    wire        quiet;
    wire        room;
    reg         next_valid;
    reg         fits;
    reg         staged;
    reg         staged_bad;
    reg  [15:0] staged_delta;
    reg         staged_last;

    assign decoding          = state == DECODE;
    assign band_end          = column == 10'd0;
    assign last_sample       = band_end && band == 9'd0 && line == 16'd0;
    assign next_valid_needed = band_end && multi_band && !last_sample;

    // The window holds the longest step the selected code can take: its
    // longest codeword ending in an escape, the longest escape and the
    // rescale bit, or the rescale bit alone for a pending symbol. The escape
    // takes Umax + 16 bits only where Umax zeros follow one of the codeword
    // lengths, else Umax bits at most. A shorter window waits a cycle for
    // the exact check.
    assign headroom       = {1'b0, good_bits} - {2'd0, long_length} - 9'd1;
    assign short_headroom = {1'b0, good_bits} - {3'd0, umax} - 9'd1;
    assign quiet          = !raw && !high && |(code & low_pending);

    // Tighter bounds from the escape decoders' zero counts, for the window
    // that the refill can leave below Umax + 17 at Umax 32. Fewer than 4, 8
    // or 16 zeros at the head limit a high-entropy codeword to k + 4, k + 8
    // or k + 16 bits, and fewer than 8 or 16 zeros at every escape offset
    // limit an escape to 8 or 16 bits. Both hold only below Umax. A
    // low-entropy codeword without escape is at most one bit longer than
    // the table's escape reach.
    wire        umax_wide;
    wire [8:0]  headroom_1;
    wire [8:0]  headroom_4;
    wire [8:0]  headroom_8;
    wire [8:0]  headroom_16;
    wire [21:1] escape_short_8;
    wire [21:1] escape_short_16;
    wire        high_room;
    wire        low_room;

    assign umax_wide   = umax >= 6'd16;
    assign headroom_1  = {1'b0, good_bits} - 9'd2;
    assign headroom_4  = {1'b0, good_bits} - 9'd5;
    assign headroom_8  = {1'b0, good_bits} - 9'd9;
    assign headroom_16 = {1'b0, good_bits} - 9'd17;

    generate
        for (g = 1; g < 22; g = g + 1) begin : escape_bounds
            assign escape_short_8[g]  = escape_zeros[6 * g + 3 +: 3] == 3'd0;
            assign escape_short_16[g] = escape_zeros[6 * g + 4 +: 2] == 2'd0;
        end
    endgenerate

    assign high_room = !headroom[8]
                     || (escape_zeros[5:2] == 4'd0 && !headroom_4[8] && headroom_4 >= {5'd0, k})
                     || (escape_zeros[5:3] == 3'd0 && !headroom_8[8] && headroom_8 >= {5'd0, k})
                     || (umax_wide && escape_zeros[5:4] == 2'd0 && !headroom_16[8]
                         && headroom_16 >= {5'd0, k});

    assign low_room = !escape ? !headroom_1[8] && headroom_1 >= {4'd0, low_reach_selected}
                    : (|escape_long ? !headroom[8] && headroom >= {4'd0, low_reach_selected}
                       : !short_headroom[8] && short_headroom >= {4'd0, low_reach_selected})
                    || (&escape_short_8 && !headroom_8[8] && headroom_8 >= {4'd0, low_reach_selected})
                    || (umax_wide && &escape_short_16 && !headroom_16[8]
                        && headroom_16 >= {4'd0, low_reach_selected});

    assign room = raw   ? good_bits >= 8'd16
                : quiet ? good_bits != 8'd0 || !rescale
                : high  ? high_room
                : low_room;

    assign decode_shift  = step_length + {6'd0, rescale};
    assign codeword_fits = {1'b0, step_length} <= good_bits;
    assign step_fits     = {1'b0, decode_shift} <= good_bits;

    assign fire = decoding && (room || fits) && !staged_bad
               && (!staged || packer_ready)
               && !(next_valid_needed && !next_valid);

    assign band_switch     = fire && band_end && !last_sample;
    assign low_step_enable = fire && !raw && !high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fits <= 1'b0;
        end else begin
            fits <= decoding && !fire && step_fits;
        end
    end

    // A residual waits a cycle for its checks before it is packed. Its
    // accumulator is summed in that cycle, from the band's own words or,
    // after a band change, from the retired ones.
    reg         staged_overflow;
    reg         staged_stepped;
    reg         staged_switch;
    wire [31:0] retired_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged <= 1'b0;
        end else if (start || fail) begin
            staged <= 1'b0;
        end else if (fire) begin
            staged <= 1'b1;
        end else if (packer_ready && !staged_bad) begin
            staged <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (fire) begin
            staged_delta    <= delta;
            staged_last     <= last_sample;
            staged_overflow <= overflow;
            staged_stepped  <= !raw;
            staged_switch   <= band_switch;
        end
    end

    always @(*) begin
        staged_bad = staged && (staged_overflow || (staged_stepped
                     && (staged_switch ? retired_full[31] : sigma_full[31])));
    end

    // ========================================================================
    // Counters of the next sample
    // ========================================================================

    reg  [25:0] product;
    reg  [3:0]  product_step;
    reg  [24:0] first_t;
    reg  [10:0] first_gamma;
    wire [24:0] last_t;
    wire [10:0] last_gamma;
    wire [10:0] wrapped;
    wire [10:0] gamma_back;

    // Nx * Ny by shift and add while the tail is parsed, then the counter
    // of the last t
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_step <= 4'd11;
        end else if (start) begin
            product_step <= 4'd0;
        end else if (product_step != 4'd11) begin
            product_step <= product_step + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            product <= 26'd0;
        end else if (product_step < 4'd10 && cfg_nx[product_step]) begin
            product <= product + ({10'd0, cfg_ny} << product_step);
        end
        if (product_step == 4'd10) begin
            first_t     <= last_t;
            first_gamma <= last_gamma;
        end
    end

    assign last_t     = product[24:0] - 25'd1;
    assign wrapped    = last_t[10:0] - phase_end[10:0];
    assign last_gamma = (last_t < {13'd0, phase_end})
                      ? gamma_first + last_t[10:0]
                      : gamma_half + (wrapped & (gamma_half - 11'd1));
    assign gamma_back = rescale ? gamma_top[10:0] - 11'd1 : gamma - 11'd1;

    always @(*) begin
        gamma_d = gamma_back;
        t_d     = t - 25'd1;
        if (state == INIT) begin
            gamma_d = first_gamma;
            t_d     = first_t;
        end else if (band_end && band != 9'd0) begin
            gamma_d = line_gamma;
            t_d     = line_t;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band        <= 9'd0;
            column      <= 10'd0;
            line        <= 16'd0;
            t           <= 25'd0;
            gamma       <= 11'd0;
            rescale     <= 1'b0;
            line_t      <= 25'd0;
            line_gamma  <= 11'd0;
        end else if (state == INIT || fire) begin
            t       <= t_d;
            gamma   <= gamma_d;
            rescale <= (t_d >= {13'd0, phase_end}) && gamma_d == gamma_half;
            if (state == INIT || band_end) begin
                column <= cfg_nx - 10'd1;
            end else begin
                column <= column - 10'd1;
            end
            if (state == INIT || (band_end && band == 9'd0)) begin
                band       <= cfg_nz - 9'd1;
                line_t     <= t_d;
                line_gamma <= gamma_d;
            end else if (band_end) begin
                band <= band - 9'd1;
            end
            if (state == INIT) begin
                line <= cfg_ny - 16'd1;
            end else if (band_end && band == 9'd0) begin
                line <= line - 16'd1;
            end
        end else if (accum_step) begin
            band <= band - 9'd1;
        end else if (state == MARKER) begin
            band <= cfg_nz - 9'd1;
        end
    end

    // ========================================================================
    // Accumulator SRAM
    // ========================================================================

    reg  [30:0] queue [0:3];
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;
    reg  [2:0]  queue_count;
    reg         read_wait;
    reg         read_landing;
    reg  [8:0]  read_band;
    reg  [31:0] retired_sum;
    reg  [31:1] retired_carry;
    reg  [7:0]  retired_band;
    reg         retiring;
    wire        ring;
    wire        bypass;
    wire        queue_pop;
    wire        queue_push;
    reg  [30:0] queue_data;
    wire [30:0] fresh;
    wire [2:0]  queue_ahead;
    wire        read_enable;
    wire [31:0] read_data;
    wire        write_enable;
    wire [31:0] write_data;
    wire [28:0] tail_accumulator;
    wire        accumulator_read_pending;

    // Up to five bands stay in the queue itself, so no read can meet a
    // write of its own word. Above five the reads run at most four bands
    // ahead, behind the write-back of the band they fetch, which comes a
    // cycle after the band ends.
    assign ring        = cfg_nz <= 9'd5;
    assign queue_ahead = queue_count + {2'd0, read_wait} + {2'd0, read_landing};
    assign read_enable = decoding && !ring && queue_ahead < 3'd4;

    hsd_sram_2p_256x32 u_accumulators (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .read_enable   (read_enable),
        .read_address  (read_band[7:0]),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (state == ACCUM ? band[7:0] : retired_band),
        .write_data    (write_data),
        .read_pending  (accumulator_read_pending)
    );

    assign tail_accumulator = window[28:0] & accumulator_mask;
    assign retired_full     = retired_sum + {retired_carry, 1'b1};

    assign write_enable = !ring && (state == ACCUM ? accum_step : retiring);
    assign write_data   = state == ACCUM ? {3'd0, tail_accumulator} : {1'b0, retired_full[30:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait    <= 1'b0;
            read_landing <= 1'b0;
            read_band    <= 9'd0;
            retiring     <= 1'b0;
        end else begin
            read_wait    <= read_enable;
            read_landing <= read_wait;
            retiring     <= band_switch && multi_band;
            if (state == INIT) begin
                read_band <= cfg_nz - 9'd2;
            end else if (read_enable) begin
                read_band <= read_band == 9'd0 ? cfg_nz - 9'd1 : read_band - 9'd1;
            end
        end
    end

    // Words of the band that ends, summed in the next cycle
    always @(posedge clk) begin
        if (band_switch) begin
            retired_sum   <= next_sum;
            retired_carry <= next_carry[31:1];
            retired_band  <= band[7:0];
        end
    end

    // Accumulators of the next bands, in visiting order. With two bands and
    // one-pixel lines the band that just ended is next again, before its
    // write-back reaches the queue.
    assign bypass     = ring && retiring && queue_count == 3'd0;
    assign queue_pop  = band_switch && multi_band && !bypass;
    assign queue_push = ring ? (accum_step && band != cfg_nz - 9'd1) || (retiring && !(bypass && band_switch))
                             : read_landing;
    assign fresh      = bypass ? retired_full[30:0] : queue[queue_head];

    always @(*) begin
        if (!ring) begin
            queue_data = read_data[30:0];
        end else if (state == ACCUM) begin
            queue_data = {2'd0, tail_accumulator};
        end else begin
            queue_data = retired_full[30:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else if (start) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            if (queue_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
        end
    end

    always @(posedge clk) begin
        if (queue_push) begin
            queue[queue_tail] <= queue_data;
        end
    end

    always @(*) begin
        next_valid = queue_count != 3'd0 || bypass;
    end

    always @(posedge clk) begin
        if (accum_step && band == cfg_nz - 9'd1) begin
            sigma_sum   <= {3'd0, tail_accumulator};
            sigma_carry <= 32'd0;
        end else if (band_switch && multi_band) begin
            sigma_sum   <= {1'b0, fresh};
            sigma_carry <= 32'd0;
        end else if (fire && !raw) begin
            sigma_sum   <= next_sum;
            sigma_carry <= next_carry;
        end
    end

    // ========================================================================
    // Image tail
    // ========================================================================

    reg  [6:0]  marker_zeros;
    reg  [6:0]  tail_shift;
    wire        marker_found;
    wire        tail_fits;
    wire        tail_state;
    wire        tail_step;

    integer n;

    always @(*) begin
        marker_zeros = 7'd64;
        for (n = 63; n >= 0; n = n - 1) begin
            if (window[n]) begin
                marker_zeros = n[6:0];
            end
        end
    end

    assign marker_found = marker_zeros != 7'd64;

    always @(*) begin
        case (state)
            MARKER:  tail_shift = marker_found ? marker_zeros + 7'd1 : 7'd64;
            ACCUM:   tail_shift = {2'd0, accumulator_bits};
            default: tail_shift = {3'd0, flush_length[4 * flush_index +: 4]};
        endcase
    end

    assign tail_state = state == MARKER || state == ACCUM || state == FLUSH;
    assign tail_fits  = {1'b0, tail_shift} <= good_bits
                     && (state != MARKER || fill >= 8'd64);
    assign tail_step  = tail_state && tail_fits
                     && (state != MARKER || marker_found);
    assign accum_step = state == ACCUM && tail_fits;
    assign flush_step = state == FLUSH && tail_step;

    always @(*) begin
        if (decoding) begin
            shift = fire ? step_length : 7'd0;
        end else if (tail_step) begin
            shift = tail_shift;
        end else begin
            shift = 7'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_index <= 4'd15;
        end else if (state == ACCUM) begin
            flush_index <= 4'd15;
        end else if (flush_step) begin
            flush_index <= flush_index - 4'd1;
        end
    end

    // ========================================================================
    // Pass sequencing
    // ========================================================================

    wire        release_last;
    wire        packer_empty;
    wire [1:0]  short_cause;

    // Missing bits stop at a bad beat, or at the start of the segment
    assign short_cause = bad_ahead ? LENGTH : UNDERRUN;

    always @(*) begin
        state_d = state;
        cause_d = error_cause;
        fail    = 1'b0;
        case (state)
            IDLE: begin
                if (start) begin
                    state_d = MARKER;
                end
            end
            MARKER: begin
                if (fill >= 8'd64 || stream_done) begin
                    if ({1'b0, tail_shift} > good_bits) begin
                        if (stream_done) begin
                            fail    = 1'b1;
                            cause_d = short_cause;
                        end
                    end else if (!marker_found) begin
                        fail    = 1'b1;
                        cause_d = OVERRUN;
                    end else begin
                        state_d = ACCUM;
                    end
                end
            end
            ACCUM, FLUSH: begin
                if (!tail_fits && stream_done) begin
                    fail    = 1'b1;
                    cause_d = short_cause;
                end else if (state == ACCUM && tail_fits && band == 9'd0) begin
                    state_d = FLUSH;
                end else if (state == FLUSH && tail_step && flush_index == 4'd0) begin
                    state_d = INIT;
                end
            end
            INIT: begin
                if (product_step == 4'd11) begin
                    state_d = DECODE;
                end
            end
            DECODE: begin
                if (staged_bad) begin
                    fail    = 1'b1;
                    cause_d = CODEWORD;
                end else if (!step_fits && stream_done && !staged) begin
                    fail    = 1'b1;
                    cause_d = codeword_fits && overflow ? CODEWORD : short_cause;
                end else if (fire && last_sample) begin
                    state_d = FINISH;
                end
            end
            FINISH: begin
                if (staged_bad) begin
                    fail    = 1'b1;
                    cause_d = CODEWORD;
                end else if (staged) begin
                    state_d = FINISH;
                end else if (bits_left) begin
                    fail    = 1'b1;
                    cause_d = OVERRUN;
                end else if (|low_pending) begin
                    fail    = 1'b1;
                    cause_d = CODEWORD;
                end else if (packer_empty) begin
                    state_d = CLOSE;
                end
            end
            DRAIN: begin
                if (drained && packer_empty) begin
                    state_d = CLOSE;
                end
            end
            default: begin
                state_d = IDLE;
            end
        endcase
        if (fail) begin
            state_d = DRAIN;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            done  <= 1'b0;
        end else begin
            state <= state_d;
            done  <= state == CLOSE;
        end
    end

    // The control unit takes the pass results a few cycles after done and
    // passes them to reg_clk. They take no asynchronous reset, so that the
    // core reset never changes them between clock edges.
    always @(posedge clk) begin
        error_cause <= cause_d;
    end

    always @(posedge clk) begin
        if (start) begin
            error <= 1'b0;
        end else if (fail) begin
            error <= 1'b1;
        end
    end

    assign busy = state != IDLE;

    // ========================================================================
    // Clock request
    // ========================================================================

    // Every register that can change without a start holds a term here, in
    // states that no pass reaches too, so that the closed clock gate never
    // differs from the free clock. Only the product counter and done still
    // move after CLOSE in a real pass.
    assign clock_request = busy | done | product_step != 4'd11
                         | fits | staged | read_wait | read_landing | retiring
                         | buffered | !packer_empty | accumulator_read_pending;

    // ========================================================================
    // Error position
    // ========================================================================

    // The word of the next segment bit, counted in the order taken from 1,
    // is the word count plus one, less the buffered word and the words that
    // the window's unread bits reach into. The count and that step (-2 to
    // +1) are loaded in the first drain cycle from registered state alone,
    // before the words taken while draining; the register bank adds them in
    // its read path, which has a whole register clock period. A bad beat is
    // always the last one taken, so a length fault takes the count alone.
    reg         position_taken;
    reg  [1:0]  window_step;

    // Unread bits in the window's third word take one word off the count,
    // so that the step keeps its range
    wire        third_word;
    wire [7:0]  fill_low;

    assign third_word = fill > 8'd128 && error_cause != LENGTH;
    assign fill_low   = third_word ? fill - 8'd64 : fill;

    always @(*) begin
        if (fill_low > 8'd64) begin
            window_step = buffered ? 2'b10 : 2'b11;
        end else if (fill_low != 8'd0) begin
            window_step = buffered ? 2'b11 : 2'b00;
        end else begin
            window_step = buffered ? 2'b00 : 2'b01;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_taken <= 1'b0;
        end else if (start) begin
            position_taken <= 1'b0;
        end else if (state == DRAIN) begin
            position_taken <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            error_word <= 32'd0;
            error_step <= 2'd0;
        end else if (state == DRAIN && !position_taken) begin
            error_word <= words_read - {31'd0, third_word};
            error_step <= error_cause == LENGTH ? 2'b00 : window_step;
        end
    end

    // ========================================================================
    // Residual beats
    // ========================================================================

    assign release_last = state == FINISH && !staged && !bits_left && !(|low_pending);

    hsd_residual_packer u_packer (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (start),
        .push           (staged && !staged_bad && packer_ready),
        .residual       (staged_delta),
        .last_residual  (staged_last),
        .ready          (packer_ready),
        .release_last   (release_last),
        .abort          (fail),
        .m_resid_tdata  (m_resid_tdata),
        .m_resid_tvalid (m_resid_tvalid),
        .m_resid_tready (m_resid_tready),
        .m_resid_tlast  (m_resid_tlast),
        .empty          (packer_empty)
    );

endmodule
