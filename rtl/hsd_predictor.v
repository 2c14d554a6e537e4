// ============================================================================
// hsd_predictor.v   Pass 2, prediction lanes and their storage
// ============================================================================

module hsd_predictor #(
    parameter LANES = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        start,
    input  wire [9:0]  cfg_nx,
    input  wire [15:0] cfg_ny,
    input  wire [8:0]  cfg_nz,
    input  wire [4:0]  cfg_m,
    input  wire [2:0]  cfg_theta,
    input  wire [3:0]  cfg_phi,
    input  wire [3:0]  cfg_psi,
    input  wire [3:0]  cfg_vmin,
    input  wire [3:0]  cfg_vmax,
    input  wire [3:0]  cfg_tinc,
    output wire        busy,
    output wire        clock_request,
    output wire        done,

    // Mapped residuals in
    input  wire [63:0] s_resid_tdata,
    input  wire        s_resid_tvalid,
    output wire        s_resid_tready,
    input  wire        s_resid_tlast,

    // Previous-line representatives in
    input  wire [31:0] s_prev_tdata,
    input  wire        s_prev_tvalid,
    output wire        s_prev_tready,
    input  wire        s_prev_tlast,

    // Samples out
    output wire [63:0] m_sample_tdata,
    output wire        m_sample_tvalid,
    input  wire        m_sample_tready,
    output wire        m_sample_tlast
);

    localparam TASKW = 32;
    localparam SLOTS = LANES + 1;

    // Task word fields
    //   0      valid
    //   1      first pixel of the line
    //   2      last pixel of the line
    //   3      first line
    //   11:4   first band of the group
    //   16:12  weight exponent rho
    //   18:17  history file slot
    //   21:19  output slot
    //   22     last group of the line
    //   31:23  pixel

    // ------------------------------------------------------------------------
    // Pass state
    // ------------------------------------------------------------------------

    reg        running;
    reg        setup;
    reg  [5:0] phase;
    wire       finished;

    assign busy = setup | running;
    assign done = finished;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup   <= 1'b0;
            running <= 1'b0;
            phase   <= 6'd0;
        end else begin
            setup <= start;
            if (setup) begin
                running <= 1'b1;
                phase   <= 6'b000001;
            end else if (finished) begin
                running <= 1'b0;
                phase   <= 6'd0;
            end else if (running) begin
                phase <= {phase[4:0], phase[5]};
            end
        end
    end

    wire clear = setup;

    // ------------------------------------------------------------------------
    // Image constants
    // ------------------------------------------------------------------------

    reg  [9:0]  nx;
    reg  [15:0] ny;
    reg  [8:0]  nz;
    reg  [2:0]  rep_theta;
    reg  [3:0]  rep_phi;
    reg  [5:0]  bin_width;
    reg  [21:0] reciprocal;
    reg  [20:0] reciprocal_offset;
    reg  [4:0]  rep_scale;
    reg  [4:0]  m;
    reg  [8:0]  offset_base;
    reg  signed [32:0] rep_base_zero;
    reg  signed [32:0] rep_base_positive;
    reg  signed [32:0] rep_base_negative;
    reg  signed [4:0] rho_min;
    reg  signed [4:0] rho_max;
    reg  [3:0]  tinc;
    reg         single_column;
    reg         weights_stored;

    reg  [21:0] reciprocal_table;

    // ceil(2^21 / (2m + 1)), exact for dividends up to 32767 + m
    always @(*) begin
        case (cfg_m)
            5'd0:     reciprocal_table = 22'h200000;
            5'd1:     reciprocal_table = 22'h0AAAAB;
            5'd2:     reciprocal_table = 22'h066667;
            5'd3:     reciprocal_table = 22'h04924A;
            5'd4:     reciprocal_table = 22'h038E39;
            5'd5:     reciprocal_table = 22'h02E8BB;
            5'd6:     reciprocal_table = 22'h027628;
            5'd7:     reciprocal_table = 22'h022223;
            5'd8:     reciprocal_table = 22'h01E1E2;
            5'd9:     reciprocal_table = 22'h01AF29;
            5'd10:    reciprocal_table = 22'h018619;
            5'd11:    reciprocal_table = 22'h01642D;
            5'd12:    reciprocal_table = 22'h0147AF;
            5'd13:    reciprocal_table = 22'h012F69;
            5'd14:    reciprocal_table = 22'h011A7C;
            5'd15:    reciprocal_table = 22'h010843;
            5'd16:    reciprocal_table = 22'h00F83F;
            5'd17:    reciprocal_table = 22'h00EA0F;
            5'd18:    reciprocal_table = 22'h00DD68;
            5'd19:    reciprocal_table = 22'h00D20E;
            5'd20:    reciprocal_table = 22'h00C7CF;
            5'd21:    reciprocal_table = 22'h00BE83;
            5'd22:    reciprocal_table = 22'h00B60C;
            5'd23:    reciprocal_table = 22'h00AE4D;
            5'd24:    reciprocal_table = 22'h00A730;
            5'd25:    reciprocal_table = 22'h00A0A1;
            5'd26:    reciprocal_table = 22'h009A91;
            5'd27:    reciprocal_table = 22'h0094F3;
            5'd28:    reciprocal_table = 22'h008FB9;
            5'd29:    reciprocal_table = 22'h008AD9;
            5'd30:    reciprocal_table = 22'h00864C;
            default:  reciprocal_table = 22'h008209;
        endcase
    end

    // Representative scale 2^Theta - phi and the constant terms of s''
    // scaled by 2^(18+Theta): rounding 2^17 (2^Theta - phi) and the offset
    // 4 (2^Theta - phi) m psi 2^(16-Theta), taken by the sign of q. The
    // products are formed in the setup cycle from the copied fields.
    wire [4:0]  scale_value  = (5'd1 << cfg_theta) - {1'b0, cfg_phi};
    wire [31:0] offset_value = ({23'd0, offset_base} * {25'd0, rep_scale, 2'b00}) << (5'd16 - {2'd0, rep_theta});
    wire [21:0] bias_value   = {rep_scale, 17'd0};

    always @(posedge clk) begin
        if (start) begin
            nx             <= cfg_nx;
            ny             <= cfg_ny;
            nz             <= cfg_nz;
            m              <= cfg_m;
            rep_theta      <= cfg_theta;
            rep_phi        <= cfg_phi;
            rep_scale      <= scale_value;
            offset_base    <= cfg_m * cfg_psi;
            bin_width      <= {cfg_m, 1'b1};
            reciprocal     <= reciprocal_table;
            rho_min        <= $signed({1'b0, cfg_vmin}) - 5'sd6;
            rho_max        <= $signed({1'b0, cfg_vmax}) - 5'sd6;
            tinc           <= cfg_tinc;
            single_column  <= (cfg_nx == 10'd1);
            weights_stored <= (cfg_nz > LANES);
        end
    end

    always @(posedge clk) begin
        if (setup) begin
            reciprocal_offset <= m * reciprocal;
            rep_base_zero     <= $signed({11'd0, bias_value});
            rep_base_positive <= $signed({11'd0, bias_value}) - $signed({1'b0, offset_value});
            rep_base_negative <= $signed({11'd0, bias_value}) + $signed({1'b0, offset_value});
        end
    end

    // ------------------------------------------------------------------------
    // Task generator
    // ------------------------------------------------------------------------

    reg         generate_more;
    reg  [9:0]  generate_x;
    reg  [7:0]  generate_base;
    reg  [15:0] generate_y;
    reg  signed [26:0] line_offset;
    reg  [1:0]  generate_slot;
    reg  [2:0]  generate_out_slot;

    wire        generate_first_x = (generate_x == 10'd0);
    wire        generate_last_x  = (generate_x == nx - 10'd1);
    wire        generate_group_last = ({1'b0, generate_base} + LANES >= {1'b0, nz});
    wire        generate_line_last  = (generate_y == ny - 16'd1);

    // rho = clip(v_min + floor((t - Nx) / t_inc), v_min, v_max)
    wire signed [26:0] time_offset = line_offset + $signed({17'd0, generate_x});
    wire signed [26:0] time_steps  = time_offset >>> tinc;
    wire signed [26:0] rho_sum     = time_steps + rho_min;
    wire signed [4:0]  rho = (rho_sum < rho_min) ? rho_min : (rho_sum > rho_max) ? rho_max : rho_sum[4:0];

    wire [TASKW-1:0] generate_task = {
        generate_x[8:0],
        generate_group_last,
        generate_out_slot,
        generate_slot,
        rho,
        generate_base,
        (generate_y == 16'd0),
        generate_last_x,
        generate_first_x,
        1'b1
    };

    // ------------------------------------------------------------------------
    // Prefetch and lane 0 start
    // ------------------------------------------------------------------------

    reg              prefetch_go;
    reg              prefetch_valid;
    reg  [TASKW-1:0] prefetch_task;
    reg              start_next;
    reg  [3:0]       in_flight;

    wire             resid_ready;
    wire             slot_free;
    wire [3:0]       above_count;

    wire prefetch_now = phase[0] & prefetch_go;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            generate_more     <= 1'b0;
            generate_x        <= 10'd0;
            generate_base     <= 8'd0;
            generate_y        <= 16'd0;
            line_offset       <= 27'sd0;
            generate_slot     <= 2'd0;
            generate_out_slot <= 3'd0;
        end else if (clear) begin
            generate_more     <= 1'b1;
            generate_x        <= 10'd0;
            generate_base     <= 8'd0;
            generate_y        <= 16'd0;
            line_offset       <= -$signed({17'd0, nx});
            generate_slot     <= 2'd0;
            generate_out_slot <= 3'd0;
        end else if (prefetch_now) begin
            generate_slot     <= generate_slot + 2'd1;
            generate_out_slot <= (generate_out_slot == SLOTS - 1) ? 3'd0 : generate_out_slot + 3'd1;
            if (!generate_last_x) begin
                generate_x <= generate_x + 10'd1;
            end else begin
                generate_x <= 10'd0;
                if (!generate_group_last) begin
                    generate_base <= generate_base + LANES;
                end else begin
                    generate_base <= 8'd0;
                    generate_y    <= generate_y + 16'd1;
                    line_offset   <= line_offset + $signed({17'd0, nx});
                    if (generate_line_last) begin
                        generate_more <= 1'b0;
                    end
                end
            end
        end
    end

    wire             need_first  = prefetch_task[1] & ~single_column;
    wire [1:0]       above_need  = prefetch_task[3] ? 2'd0 :
                                   need_first ? 2'd2 :
                                   (prefetch_task[1] | ~prefetch_task[2]) ? 2'd1 : 2'd0;
    wire             above_ready = (above_count >= {2'd0, above_need});

    // A group waits until the carry word of its first pixel is written
    wire hold_clear = ~weights_stored | (in_flight < nx);

    wire retire_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_go    <= 1'b0;
            prefetch_valid <= 1'b0;
            prefetch_task  <= {TASKW{1'b0}};
            start_next     <= 1'b0;
            in_flight      <= 4'd0;
        end else if (clear) begin
            prefetch_go    <= 1'b0;
            prefetch_valid <= 1'b0;
            start_next     <= 1'b0;
            in_flight      <= 4'd0;
        end else begin
            in_flight <= in_flight + {3'd0, prefetch_now} - {3'd0, retire_done};
            if (prefetch_now) begin
                prefetch_valid <= 1'b1;
                prefetch_task  <= generate_task;
            end else if (phase[5] & start_next) begin
                prefetch_valid <= 1'b0;
            end
            if (phase[3]) begin
                start_next <= prefetch_valid & resid_ready & slot_free & above_ready;
            end else if (phase[5]) begin
                start_next <= 1'b0;
            end
            if (phase[5]) begin
                prefetch_go <= generate_more & (~prefetch_valid | start_next) & hold_clear;
            end else if (phase[0]) begin
                prefetch_go <= 1'b0;
            end
        end
    end

    wire             task_taken = phase[5] & start_next;
    wire [TASKW-1:0] lane_first_task = start_next ? prefetch_task : {TASKW{1'b0}};

    // ------------------------------------------------------------------------
    // Carry store and history loads
    // ------------------------------------------------------------------------

    wire [56:0] carry_read_data;
    wire        carry_read_pending;
    reg  [56:0] carry_word;
    reg  [TASKW-1:0] retire_task;
    reg         loading;
    wire [TASKW*LANES-1:0] lane_task;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loading <= 1'b0;
        end else if (clear) begin
            loading <= 1'b0;
        end else if (prefetch_now) begin
            loading <= (generate_base != 8'd0);
        end else if (phase[5]) begin
            loading <= 1'b0;
        end
    end

    wire [1:0] load_row = phase[2] ? 2'd0 : phase[3] ? 2'd1 : 2'd2;
    wire       load_write = loading & (phase[2] | phase[3] | phase[4]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire_task <= {TASKW{1'b0}};
        end else if (clear) begin
            retire_task <= {TASKW{1'b0}};
        end else if (phase[5]) begin
            retire_task <= lane_task[TASKW*(LANES-1)+:TASKW];
        end
    end

    wire [1:0]  gather_row = phase[0] ? 2'd0 : phase[1] ? 2'd1 : 2'd2;
    wire [18:0] gather_data;

    always @(posedge clk) begin
        if (phase[0]) begin
            carry_word[18:0] <= gather_data;
        end
        if (phase[1]) begin
            carry_word[37:19] <= gather_data;
        end
        if (phase[2]) begin
            carry_word[56:38] <= gather_data;
        end
    end

    wire carry_write = phase[3] & retire_task[0] & ~retire_task[22];
    assign retire_done = phase[4] & retire_task[0];

    hsd_carry_store u_carry_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .read_enable   (prefetch_now & (generate_base != 8'd0)),
        .read_address  (generate_x[8:0]),
        .read_data     (carry_read_data),
        .write_enable  (carry_write),
        .write_address (retire_task[31:23]),
        .write_data    (carry_word),
        .read_pending  (carry_read_pending)
    );

    // ------------------------------------------------------------------------
    // History file
    // ------------------------------------------------------------------------

    wire [LANES-1:0]      history_write;
    wire [2*LANES-1:0]    history_slot;
    wire [19*LANES-1:0]   history_data;
    wire [57*LANES-1:0]   spectral;

    hsd_history_file #(
        .LANES (LANES)
    ) u_history (
        .clk             (clk),
        .lane_write      (history_write),
        .lane_write_slot (history_slot),
        .lane_write_data (history_data),
        .load_write      (load_write),
        .load_slot       (prefetch_task[18:17]),
        .load_row        (load_row),
        .load_data       (carry_read_data[19*load_row+:19]),
        .lane_read_slot  (history_slot),
        .lane_read_data  (spectral),
        .gather_slot     (retire_task[18:17]),
        .gather_row      (gather_row),
        .gather_data     (gather_data)
    );

    // ------------------------------------------------------------------------
    // Residuals and previous line
    // ------------------------------------------------------------------------

    wire [LANES-1:0]      resid_pop;
    wire [16*LANES-1:0]   resid_head;
    wire [2*LANES-1:0]    above_pop;
    wire [16*LANES-1:0]   above_head;
    wire [16*LANES-1:0]   above_second;
    wire                  residual_clock_request;
    wire                  line_clock_request;

    hsd_residual_buffer #(
        .LANES (LANES)
    ) u_residuals (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (clear),
        .active         (running),
        .nx             (nx),
        .nz             (nz),
        .s_resid_tdata  (s_resid_tdata),
        .s_resid_tvalid (s_resid_tvalid),
        .s_resid_tready (s_resid_tready),
        .resid_pop      (resid_pop),
        .resid_head     (resid_head),
        .task_taken     (task_taken),
        .task_ready     (resid_ready),
        .clock_request  (residual_clock_request)
    );

    hsd_line_store #(
        .LANES (LANES)
    ) u_line_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .clear         (clear),
        .active        (running),
        .nx            (nx),
        .s_prev_tdata  (s_prev_tdata),
        .s_prev_tvalid (s_prev_tvalid),
        .s_prev_tready (s_prev_tready),
        .above_pop     (above_pop),
        .above_head    (above_head),
        .above_second  (above_second),
        .above_count   (above_count),
        .clock_request (line_clock_request)
    );

    // ------------------------------------------------------------------------
    // Weight store
    // ------------------------------------------------------------------------

    wire [LANES-1:0]     weight_read;
    wire [8*LANES-1:0]   weight_read_band;
    wire [LANES-1:0]     weight_write;
    wire [8*LANES-1:0]   weight_write_band;
    wire [114*LANES-1:0] weight_value;
    wire [113:0]         weight_load;
    wire                 weight_read_pending;

    reg  [7:0]   weight_address;
    reg  [113:0] weight_data;
    integer      lane_index;

    // At most one lane reads and one writes in a frame, in different phases
    always @(*) begin
        weight_address = 8'd0;
        weight_data    = 114'd0;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            if (weight_read[lane_index]) begin
                weight_address = weight_read_band[8*lane_index+:8];
            end
            if (weight_write[lane_index]) begin
                weight_address = weight_write_band[8*lane_index+:8];
                weight_data    = weight_value[114*lane_index+:114];
            end
        end
    end

    hsd_weight_store u_weight_store (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .enable       (|weight_read | |weight_write),
        .write        (|weight_write),
        .address      (weight_address),
        .write_data   (weight_data),
        .read_data    (weight_load),
        .read_pending (weight_read_pending)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [LANES-1:0]    sample_valid;
    wire [32*LANES-1:0] sample;
    wire [3*LANES-1:0]  sample_slot;
    wire [LANES-1:0]    lane_clock_request;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [TASKW-1:0] task_next;

            if (lane == 0) begin : g_first
                assign task_next = lane_first_task;
            end else begin : g_follow
                assign task_next = lane_task[TASKW*(lane-1)+:TASKW];
            end

            hsd_lane #(
                .LANE  (lane),
                .TASKW (TASKW)
            ) u_lane (
                .clk               (clk),
                .rst_n             (rst_n),
                .phase             (phase),
                .clear             (clear),
                .nz                (nz),
                .bin_width         (bin_width),
                .reciprocal        (reciprocal),
                .reciprocal_offset (reciprocal_offset),
                .rep_theta         (rep_theta),
                .rep_phi           (rep_phi),
                .rep_scale         (rep_scale),
                .rep_base_zero     (rep_base_zero),
                .rep_base_positive (rep_base_positive),
                .rep_base_negative (rep_base_negative),
                .weights_stored    (weights_stored),
                .single_column     (single_column),
                .task_next         (task_next),
                .task_now          (lane_task[TASKW*lane+:TASKW]),
                .above_head        (above_head[16*lane+:16]),
                .above_second      (above_second[16*lane+:16]),
                .above_pop         (above_pop[2*lane+:2]),
                .resid_head        (resid_head[16*lane+:16]),
                .resid_pop         (resid_pop[lane]),
                .spectral          (spectral[57*lane+:57]),
                .history_write     (history_write[lane]),
                .history_data      (history_data[19*lane+:19]),
                .weight_read       (weight_read[lane]),
                .weight_read_band  (weight_read_band[8*lane+:8]),
                .weight_write      (weight_write[lane]),
                .weight_write_band (weight_write_band[8*lane+:8]),
                .weight_value      (weight_value[114*lane+:114]),
                .weight_load       (weight_load),
                .sample_valid      (sample_valid[lane]),
                .sample            (sample[32*lane+:32]),
                .clock_request     (lane_clock_request[lane])
            );

            assign history_slot[2*lane+:2] = lane_task[TASKW*lane+17+:2];
            assign sample_slot[3*lane+:3]  = lane_task[TASKW*lane+19+:3];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sample stream
    // ------------------------------------------------------------------------

    wire packer_clock_request;

    hsd_sample_packer #(
        .LANES (LANES),
        .SLOTS (SLOTS)
    ) u_packer (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (clear),
        .nx              (nx),
        .ny              (ny),
        .nz              (nz),
        .sample_valid    (sample_valid),
        .sample          (sample),
        .sample_slot     (sample_slot),
        .slot_taken      (task_taken),
        .slot_free       (slot_free),
        .m_sample_tdata  (m_sample_tdata),
        .m_sample_tvalid (m_sample_tvalid),
        .m_sample_tready (m_sample_tready),
        .m_sample_tlast  (m_sample_tlast),
        .finished        (finished),
        .clock_request   (packer_clock_request)
    );

    // ------------------------------------------------------------------------
    // Clock request
    // ------------------------------------------------------------------------

    // Every register that can change without a start holds a term here, in
    // states that no pass reaches too. The phase covers the lanes, the task
    // generator and the stores, and the units' own terms cover what is left
    // in flight when the phase stops. Only the lanes' half select still
    // moves after the last beat in a real pass.
    assign clock_request = busy | |phase | packer_clock_request | |lane_clock_request
                         | residual_clock_request | line_clock_request
                         | weight_read_pending | carry_read_pending;

endmodule
