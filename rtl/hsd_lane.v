// ============================================================================
// hsd_lane.v   Prediction lane, one sample every six cycles
// ============================================================================

module hsd_lane #(
    parameter LANE  = 0,
    parameter TASKW = 32
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire [5:0]        phase,
    input  wire              clear,

    // Image constants
    input  wire [8:0]        nz,
    input  wire [5:0]        bin_width,
    input  wire [21:0]       reciprocal,
    input  wire [20:0]       reciprocal_offset,
    input  wire [2:0]        rep_theta,
    input  wire [3:0]        rep_phi,
    input  wire [4:0]        rep_scale,
    input  wire [32:0]       rep_base_zero,
    input  wire [32:0]       rep_base_positive,
    input  wire [32:0]       rep_base_negative,
    input  wire              weights_stored,
    input  wire              single_column,

    // Task chain
    input  wire [TASKW-1:0]  task_next,
    output reg  [TASKW-1:0]  task_now,

    // Previous-line words and residual
    input  wire [15:0]       above_head,
    input  wire [15:0]       above_second,
    output wire [1:0]        above_pop,
    input  wire [15:0]       resid_head,
    output wire              resid_pop,

    // Spectral operands
    input  wire [56:0]       spectral,
    output wire              history_write,
    output wire [18:0]       history_data,

    // Weight store
    output wire              weight_read,
    output wire [7:0]        weight_read_band,
    output wire              weight_write,
    output wire [7:0]        weight_write_band,
    output wire [113:0]      weight_value,
    input  wire [113:0]      weight_load,

    // Reconstructed sample
    output wire              sample_valid,
    output wire [31:0]       sample,

    // Registers that still change with no phase
    output wire              clock_request
);

    // ------------------------------------------------------------------------
    // Task load
    // ------------------------------------------------------------------------

    wire        now_valid   = task_now[0];
    wire        now_first_x = task_now[1];
    wire        now_last_x  = task_now[2];
    wire        now_first_y = task_now[3];
    wire signed [4:0] now_rho = task_now[16:12];

    wire        next_valid   = task_next[0];
    wire        next_first_x = task_next[1];
    wire        next_last_x  = task_next[2];
    wire        next_first_y = task_next[3];
    wire [8:0]  next_band    = {1'b0, task_next[11:4]} + LANE;
    wire        next_exists  = next_valid & (next_band < nz);
    wire        next_first   = next_first_x & next_first_y;

    reg         run;
    reg         first_sample;
    reg  [2:0]  spectral_exists;
    reg  [7:0]  band;
    reg  [5:0]  width_used;
    reg  [21:0] reciprocal_used;
    reg  [20:0] offset_used;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            task_now <= {TASKW{1'b0}};
            run      <= 1'b0;
        end else if (clear) begin
            task_now <= {TASKW{1'b0}};
            run      <= 1'b0;
        end else if (phase[5]) begin
            task_now <= task_next;
            run      <= next_exists;
        end
    end

    // First sample of a band is coded with m = 0
    always @(posedge clk) begin
        if (phase[5]) begin
            first_sample       <= next_first;
            spectral_exists[0] <= (next_band >= 9'd1);
            spectral_exists[1] <= (next_band >= 9'd2);
            spectral_exists[2] <= (next_band >= 9'd3);
            band               <= next_band[7:0];
            width_used         <= next_first ? 6'd1 : bin_width;
            reciprocal_used    <= next_first ? 22'h20_0000 : reciprocal;
            offset_used        <= next_first ? 21'd0 : reciprocal_offset;
        end
    end

    // ------------------------------------------------------------------------
    // Operand pops
    // ------------------------------------------------------------------------

    reg [15:0] above_west;
    reg [15:0] above_centre;
    reg [15:0] above_east;
    reg [15:0] delta;
    reg [15:0] west;

    wire load_above = phase[5] & next_valid & ~next_first_y;
    wire take_two   = next_first_x & ~single_column;
    wire take_one   = next_first_x | ~next_last_x;

    assign above_pop = ~load_above ? 2'd0 : take_two ? 2'd2 : take_one ? 2'd1 : 2'd0;
    assign resid_pop = phase[5] & next_exists;

    // Window of the line above, east neighbour repeated at the line end
    always @(posedge clk) begin
        if (load_above) begin
            if (next_first_x) begin
                above_centre <= above_head;
                above_east   <= single_column ? above_head : above_second;
            end else begin
                above_west   <= above_centre;
                above_centre <= above_east;
                if (!next_last_x) begin
                    above_east <= above_head;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (resid_pop) begin
            delta <= resid_head;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: local sum and differences
    // ------------------------------------------------------------------------

    reg  [17:0]        sigma;
    reg  signed [18:0] diff_north;
    reg  signed [18:0] diff_west;
    reg  signed [18:0] diff_north_west;
    reg  signed [18:0] diff_band1;
    reg  signed [18:0] diff_band2;
    reg  signed [18:0] diff_band3;

    reg  [17:0] local_sum;

    always @(*) begin
        if (first_sample) begin
            local_sum = 18'd0;
        end else if (now_first_y) begin
            local_sum = {west, 2'b00};
        end else if (now_first_x) begin
            local_sum = {({1'b0, above_centre} + {1'b0, above_east}), 1'b0};
        end else begin
            local_sum = {2'b00, west} + {2'b00, above_west} + {2'b00, above_centre} + {2'b00, above_east};
        end
    end

    wire signed [18:0] scaled_north      = {1'b0, above_centre, 2'b00};
    wire signed [18:0] scaled_west       = {1'b0, west, 2'b00};
    wire signed [18:0] scaled_north_west = {1'b0, above_west, 2'b00};
    wire signed [18:0] local_sum_signed  = {1'b0, local_sum};

    always @(posedge clk) begin
        if (phase[0] & run) begin
            sigma <= local_sum;
            if (now_first_y) begin
                diff_north      <= 19'sd0;
                diff_west       <= 19'sd0;
                diff_north_west <= 19'sd0;
            end else if (now_first_x) begin
                diff_north      <= scaled_north - local_sum_signed;
                diff_west       <= scaled_north - local_sum_signed;
                diff_north_west <= scaled_north - local_sum_signed;
            end else begin
                diff_north      <= scaled_north - local_sum_signed;
                diff_west       <= scaled_west - local_sum_signed;
                diff_north_west <= scaled_north_west - local_sum_signed;
            end
            diff_band1 <= spectral_exists[0] ? spectral[18:0]  : 19'sd0;
            diff_band2 <= spectral_exists[1] ? spectral[37:19] : 19'sd0;
            diff_band3 <= spectral_exists[2] ? spectral[56:38] : 19'sd0;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: directional products, carry-save
    // ------------------------------------------------------------------------

    // One array of three products serves stages 2 and 3, the directional
    // half here and the spectral half with this pair in stage 3

    reg  signed [18:0] weight_north;
    reg  signed [18:0] weight_west;
    reg  signed [18:0] weight_north_west;
    reg  signed [18:0] weight_band1;
    reg  signed [18:0] weight_band2;
    reg  signed [18:0] weight_band3;

    reg  [39:0] prediction_sum;
    reg  [39:0] prediction_carry;
    reg  [21:0] delta_scaled;

    wire [39:0] tree_sum;
    wire [39:0] tree_carry;

    wire [113:0] weights_now = {weight_band3, weight_band2, weight_band1, weight_north_west, weight_west, weight_north};

    // Half select as phase[2], one copy for each product and one for the
    // pair rows, since each drives about 60 mux selects
    reg  [3:0] second_half;

    // The copies are a term of the predictor's clock gate enable, so they are
    // reset with the core to leave that gate known after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_half <= 4'd0;
        end else begin
            second_half <= {4{phase[1]}};
        end
    end

    hsd_weighted_sum u_weighted_sum (
        .second        (second_half),
        .diff          ({diff_band3, diff_band2, diff_band1, diff_north_west, diff_west, diff_north}),
        .weight        (weights_now),
        .sigma         (sigma),
        .partial_sum   (prediction_sum),
        .partial_carry (prediction_carry),
        .sum           (tree_sum),
        .carry         (tree_carry)
    );

    always @(posedge clk) begin
        if (phase[1] & run) begin
            prediction_sum   <= tree_sum;
            prediction_carry <= tree_carry;
            delta_scaled     <= delta * width_used;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: predicted sample
    // ------------------------------------------------------------------------

    reg  [33:0] sample_high;
    reg  [16:0] sample_double;
    reg  [15:0] sample_predicted;
    reg  [20:0] half_scaled;
    reg  [14:0] room;

    // Spectral half on the array. The sum already holds the offset
    // 2^33 + 2^17, so it wraps modulo 2^40 after the offset. A sum below
    // 2^33 + 2^17 - 2^39 is a wrapped large positive value and clips high.
    wire [39:0] prediction   = tree_sum + tree_carry;
    wire        high_wrapped = prediction[39] & (prediction[38:0] < 39'h02_0002_0000);
    wire        high_below   = prediction[39] & ~high_wrapped;
    wire        high_above   = high_wrapped | (~prediction[39] & (prediction[38:0] > 39'h03_FFFE_0000));
    wire [33:0] high_clipped = high_below ? 34'd0 : high_above ? 34'h3_FFFE_0000 : prediction[33:0];

    wire [16:0] double_first = spectral_exists[0] ? diff_band1[17:1] : 17'h1_0000;

    always @(posedge clk) begin
        if (phase[2] & run) begin
            sample_high <= high_clipped;
            if (first_sample) begin
                sample_double    <= double_first;
                sample_predicted <= double_first[16:1];
                room             <= double_first[15:1] ^ {15{double_first[16]}};
            end else begin
                sample_double    <= high_clipped[33:17];
                sample_predicted <= high_clipped[33:18];
                room             <= high_clipped[32:18] ^ {15{high_clipped[33]}};
            end
            half_scaled <= (delta_scaled + (delta[0] ? {16'd0, width_used} : 22'd0)) >> 1;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: bin limit
    // ------------------------------------------------------------------------

    reg  [15:0]        theta;
    reg                low_limited;
    reg  signed [24:0] beyond_base;
    reg  [15:0]        inner_clipped;
    reg                inner_positive;
    reg  [37:0]        phi_sum;
    reg  [37:0]        phi_carry;

    // The nearer range limit sets theta, so one quotient is enough. The
    // dividend offset m is applied as m times the reciprocal.
    wire        low_side      = ~sample_predicted[15];
    wire [15:0] quotient;

    hsd_bin_limit u_bin_limit (
        .room       (room),
        .reciprocal (reciprocal_used),
        .offset     (offset_used),
        .theta      (quotient)
    );

    // phi sbreve, left in carry-save form for stage 5
    wire [37:0] phi_tree_sum;
    wire [37:0] phi_tree_carry;

    hsd_carry_save_tree #(
        .ROWS  (4),
        .WIDTH (38)
    ) u_phi_tree (
        .rows  ({{1'b0, rep_phi[3] ? sample_high : 34'd0, 3'd0},
                 {2'd0, rep_phi[2] ? sample_high : 34'd0, 2'd0},
                 {3'd0, rep_phi[1] ? sample_high : 34'd0, 1'd0},
                 {4'd0, rep_phi[0] ? sample_high : 34'd0}}),
        .sum   (phi_tree_sum),
        .carry (phi_tree_carry)
    );

    // Reconstruction when |q| is within theta, ahead of theta
    wire               q_positive = delta[0] ^ ~sample_double[0];
    wire signed [24:0] inner_raw  = q_positive ? $signed({9'd0, sample_predicted}) + $signed({4'd0, half_scaled})
                                               : $signed({9'd0, sample_predicted}) - $signed({4'd0, half_scaled});

    always @(posedge clk) begin
        if (phase[3] & run) begin
            theta          <= quotient;
            low_limited    <= low_side;
            beyond_base    <= low_side ? $signed({9'd0, sample_predicted}) + $signed({3'd0, delta_scaled})
                                       : $signed({9'd0, sample_predicted}) - $signed({3'd0, delta_scaled});
            inner_clipped  <= inner_raw[24] ? 16'd0 : (inner_raw[23:16] != 8'd0) ? 16'hFFFF : inner_raw[15:0];
            inner_positive <= q_positive;
            phi_sum        <= phi_tree_sum;
            phi_carry      <= phi_tree_carry;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: dequantization
    // ------------------------------------------------------------------------

    reg  [15:0]        sample_clipped;
    reg  signed [40:0] rep_adjusted;

    // |q| above theta: q = +-(delta - theta), one side only is in range
    wire               beyond       = ({1'b0, delta} > {theta, 1'b0});
    wire [21:0]        theta_scaled = theta * width_used;
    wire signed [24:0] beyond_raw   = low_limited ? beyond_base - $signed({3'd0, theta_scaled})
                                                  : beyond_base + $signed({3'd0, theta_scaled});
    wire [15:0]        beyond_clipped = beyond_raw[24] ? 16'd0 : (beyond_raw[23:16] != 8'd0) ? 16'hFFFF : beyond_raw[15:0];
    wire               q_zero     = (delta == 16'd0);
    wire               q_positive_final = beyond ? low_limited : inner_positive;

    // Constant terms of the representative, by the sign of q
    wire [32:0] rep_base = q_zero ? rep_base_zero : q_positive_final ? rep_base_positive : rep_base_negative;

    always @(posedge clk) begin
        if (phase[4] & run) begin
            sample_clipped <= beyond ? beyond_clipped : inner_clipped;
            rep_adjusted   <= $signed({3'd0, phi_sum}) + $signed({3'd0, phi_carry}) + $signed({{8{rep_base[32]}}, rep_base});
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: representative, difference, weight update
    // ------------------------------------------------------------------------

    // s'' = ((2^Theta - phi) s' + adjusted / 2^18) / 2^Theta, the low 18
    // bits of the sum coming from the adjusted term alone
    wire [20:0]        rep_product = sample_clipped * rep_scale;
    wire signed [23:0] rep_sum     = $signed({3'd0, rep_product}) + (rep_adjusted >>> 18);
    wire signed [23:0] rep_shifted = rep_sum >>> rep_theta;
    wire [15:0]        rep_value   = first_sample ? sample_clipped : rep_shifted[15:0];

    wire signed [18:0] central_diff = $signed({1'b0, rep_value, 2'b00}) - $signed({1'b0, sigma});

    // Sign of the prediction error 2 s' - stilde
    wire error_negative = ({sample_clipped, 1'b0} < sample_double);

    // The difference is shifted before the sign is known. With y = U 2^-rho,
    // the step floor((sgn y + 1) / 2) is (y >> 1) + y[0] for a positive
    // error and -(y >> 1) - y[0] + exact for a negative one, where exact
    // marks a y that lost no bits in the shift.
    function [18:0] weight_step;
        input signed [18:0] weight_old;
        input signed [18:0] diff;
        input               negative;
        input signed [4:0]  rho;
        reg   signed [25:0] shifted;
        reg                 exact;
        reg   [18:0]        dropped;
        reg   signed [25:0] half;
        reg   signed [25:0] total;
        begin
            if (rho[4]) begin
                shifted = $signed({{7{diff[18]}}, diff}) <<< (-rho);
                exact   = 1'b0;
            end else begin
                shifted = $signed({{7{diff[18]}}, diff}) >>> rho;
                dropped = diff & ~(19'h7FFFF << rho);
                exact   = shifted[0] & (dropped == 19'd0);
            end
            half = shifted >>> 1;
            if (negative) begin
                total = $signed({{7{weight_old[18]}}, weight_old}) + ~half + {25'd0, ~shifted[0] | exact};
            end else begin
                total = $signed({{7{weight_old[18]}}, weight_old}) + half + {25'd0, shifted[0]};
            end
            if (total > 26'sd262143) begin
                weight_step = 19'h3FFFF;
            end else if (total < -26'sd262144) begin
                weight_step = 19'h40000;
            end else begin
                weight_step = total[18:0];
            end
        end
    endfunction

    wire [18:0] init_band1 = spectral_exists[0] ? 19'd57344 : 19'd0;
    wire [18:0] init_band2 = spectral_exists[1] ? 19'd7168  : 19'd0;
    wire [18:0] init_band3 = spectral_exists[2] ? 19'd896   : 19'd0;

    // Three updaters serve both halves of the weights. The directional
    // weights step in stage 6 and the spectral ones in the cycle after, in
    // time for stage 3 of the next sample, so the sign and rho are held.
    reg               spectral_step;
    reg               held_negative;
    reg  signed [4:0] held_rho;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spectral_step <= 1'b0;
        end else begin
            spectral_step <= phase[5] & run & ~first_sample;
        end
    end

    always @(posedge clk) begin
        if (phase[5] & run) begin
            held_negative <= error_negative;
            held_rho      <= now_rho;
        end
    end

    wire               step_negative = spectral_step ? held_negative : error_negative;
    wire signed [4:0]  step_rho      = spectral_step ? held_rho : now_rho;
    wire signed [18:0] step_weight_0 = spectral_step ? weight_band1 : weight_north;
    wire signed [18:0] step_weight_1 = spectral_step ? weight_band2 : weight_west;
    wire signed [18:0] step_weight_2 = spectral_step ? weight_band3 : weight_north_west;
    wire signed [18:0] step_diff_0   = spectral_step ? diff_band1 : diff_north;
    wire signed [18:0] step_diff_1   = spectral_step ? diff_band2 : diff_west;
    wire signed [18:0] step_diff_2   = spectral_step ? diff_band3 : diff_north_west;

    wire [18:0] stepped_0 = weight_step(step_weight_0, step_diff_0, step_negative, step_rho);
    wire [18:0] stepped_1 = weight_step(step_weight_1, step_diff_1, step_negative, step_rho);
    wire [18:0] stepped_2 = weight_step(step_weight_2, step_diff_2, step_negative, step_rho);

    // Weights come from the store at a band's line start
    wire load_weights = phase[0] & run & now_first_x & ~now_first_y & weights_stored;

    always @(posedge clk) begin
        if (load_weights) begin
            weight_north      <= weight_load[18:0];
            weight_west       <= weight_load[37:19];
            weight_north_west <= weight_load[56:38];
            weight_band1      <= weight_load[75:57];
            weight_band2      <= weight_load[94:76];
            weight_band3      <= weight_load[113:95];
        end else if (phase[5] & run) begin
            if (first_sample) begin
                weight_north      <= 19'd0;
                weight_west       <= 19'd0;
                weight_north_west <= 19'd0;
                weight_band1      <= init_band1;
                weight_band2      <= init_band2;
                weight_band3      <= init_band3;
            end else begin
                weight_north      <= stepped_0;
                weight_west       <= stepped_1;
                weight_north_west <= stepped_2;
            end
        end else if (spectral_step) begin
            weight_band1 <= stepped_0;
            weight_band2 <= stepped_1;
            weight_band3 <= stepped_2;
        end
    end

    // A line's last weights go to the store in the cycle of their spectral
    // step, which the load of the next band overwrites at its end
    assign weight_value = spectral_step ? {stepped_2, stepped_1, stepped_0, weights_now[56:0]} : weights_now;

    always @(posedge clk) begin
        if (phase[5] & run) begin
            west <= rep_value;
        end
    end

    assign history_write = phase[5] & run;
    assign history_data  = central_diff;
    assign sample_valid  = phase[5] & run;
    assign sample        = {rep_value, sample_clipped};

    // ------------------------------------------------------------------------
    // Weight store requests
    // ------------------------------------------------------------------------

    reg        writeback_pending;
    reg [7:0]  writeback_band;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writeback_pending <= 1'b0;
            writeback_band    <= 8'd0;
        end else if (clear) begin
            writeback_pending <= 1'b0;
        end else if (phase[5] & run & now_last_x & weights_stored) begin
            writeback_pending <= 1'b1;
            writeback_band    <= band;
        end else if (weight_write) begin
            writeback_pending <= 1'b0;
        end
    end

    assign weight_write      = phase[0] & now_valid & now_first_x & writeback_pending;
    assign weight_write_band = writeback_band;
    assign weight_read       = phase[4] & next_exists & next_first_x & ~next_first_y & weights_stored;
    assign weight_read_band  = next_band[7:0];

    // ------------------------------------------------------------------------
    // Clock request
    // ------------------------------------------------------------------------

    assign clock_request = |second_half | spectral_step;

endmodule
