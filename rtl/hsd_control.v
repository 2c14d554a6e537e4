// ============================================================================
// hsd_control.v   Pass sequencing and configuration copy
// ============================================================================

module hsd_control (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        reset_level_n,

    // Register bank, launched on reg_clk
    input  wire        register_reset_level_n,
    input  wire        start_toggle,
    input  wire        start_pass,
    input  wire [9:0]  image_x,
    input  wire [15:0] image_y,
    input  wire [8:0]  image_z,
    input  wire [4:0]  quant_m,
    input  wire [2:0]  quant_theta,
    input  wire [3:0]  quant_phi,
    input  wire [3:0]  quant_psi,
    input  wire [3:0]  weight_vmin,
    input  wire [3:0]  weight_vmax,
    input  wire [3:0]  weight_tinc,
    input  wire [5:0]  entropy_umax,
    input  wire [3:0]  entropy_gamma0,
    input  wire [3:0]  entropy_gammastar,
    input  wire [31:0] segment_words,

    // Pass state to the register bank
    output reg         done_toggle,
    output reg         busy,
    output reg         pass,
    output reg         error,
    output reg  [1:0]  error_cause,
    output reg  [31:0] words_read,
    output reg  [31:0] error_word,
    output reg  [1:0]  error_step,

    // Pass units
    output reg         decode_start,
    output reg         reconstruct_start,
    output reg  [9:0]  cfg_nx,
    output reg  [15:0] cfg_ny,
    output reg  [8:0]  cfg_nz,
    output reg  [4:0]  cfg_m,
    output reg  [2:0]  cfg_theta,
    output reg  [3:0]  cfg_phi,
    output reg  [3:0]  cfg_psi,
    output reg  [3:0]  cfg_vmin,
    output reg  [3:0]  cfg_vmax,
    output reg  [3:0]  cfg_tinc,
    output reg  [5:0]  cfg_umax,
    output reg  [3:0]  cfg_gamma0,
    output reg  [3:0]  cfg_gammastar,
    output reg  [31:0] cfg_segment_words,
    input  wire        decode_done,
    input  wire        decode_error,
    input  wire [1:0]  decode_error_cause,
    input  wire [31:0] decode_words_read,
    input  wire [31:0] decode_error_word,
    input  wire [1:0]  decode_error_step,
    input  wire        reconstruct_done
);

    // ------------------------------------------------------------------------
    // Register bank capture
    // ------------------------------------------------------------------------

    reg register_reset_seen_n;
    reg start_seen;
    reg start_stored;
    reg source_clear;

    // Capture flops run through either reset, so the other domain is
    // followed while this one is held
    always @(posedge clk) begin
        register_reset_seen_n <= register_reset_level_n;
        start_seen <= start_toggle;
        start_stored <= start_seen;
        source_clear <= ~reset_level_n;
    end

    wire event_mask = ~reset_level_n | source_clear | ~register_reset_seen_n;
    wire start_event = (start_seen ^ start_stored) & ~event_mask;
    wire start_take = start_event & ~busy;

    // ------------------------------------------------------------------------
    // Pass end
    // ------------------------------------------------------------------------

    reg pass_ending;
    reg pass_ended;

    // The units' done flops take the core reset, whose assertion can clear
    // them at any time. The end is therefore sampled twice before the pass
    // state below takes it, and the results it takes are held by the units
    // without an asynchronous reset.
    always @(posedge clk) begin
        pass_ending <= busy & (pass ? reconstruct_done : decode_done);
        pass_ended <= pass_ending;
    end

    wire pass_end = busy & pass_ended;

    // ------------------------------------------------------------------------
    // Pass state
    // ------------------------------------------------------------------------

    // These flops are read by the register bank, so they are cleared only by
    // the sampled reset levels and never by an asynchronous reset. The core
    // level is delayed by one cycle so that the register bank sees it before
    // the clear reaches its capture flops.
    always @(posedge clk) begin
        if (source_clear) begin
            busy <= 1'b0;
            pass <= 1'b0;
            error <= 1'b0;
            error_cause <= 2'd0;
            words_read <= 32'd0;
            error_word <= 32'd0;
            error_step <= 2'd0;
        end else begin
            if (start_take) begin
                busy <= 1'b1;
                pass <= start_pass;
            end else if (pass_end) begin
                busy <= 1'b0;
            end

            if (pass_end) begin
                error <= decode_error & ~pass;
            end

            if (pass_end && decode_error && !pass) begin
                error_cause <= decode_error_cause;
            end

            if (pass_end && !pass) begin
                words_read <= decode_words_read;
                error_word <= decode_error_word;
                error_step <= decode_error_step;
            end
        end
    end

    always @(posedge clk) begin
        if (source_clear || !register_reset_seen_n) begin
            done_toggle <= 1'b0;
        end else if (pass_end) begin
            done_toggle <= ~done_toggle;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration copy and start pulses
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            decode_start <= 1'b0;
            reconstruct_start <= 1'b0;
        end else begin
            decode_start <= start_take & ~start_pass;
            reconstruct_start <= start_take & start_pass;
        end
    end

    // The copy takes no reset, so that synthesis gates its clock by the
    // start. The units read it only in a pass, after the start that loads it
    always @(posedge clk) begin
        if (start_take) begin
            cfg_nx <= image_x;
            cfg_ny <= image_y;
            cfg_nz <= image_z;
            cfg_m <= quant_m;
            cfg_theta <= quant_theta;
            cfg_phi <= quant_phi;
            cfg_psi <= quant_psi;
            cfg_vmin <= weight_vmin;
            cfg_vmax <= weight_vmax;
            cfg_tinc <= weight_tinc;
            cfg_umax <= entropy_umax;
            cfg_gamma0 <= entropy_gamma0;
            cfg_gammastar <= entropy_gammastar;
            cfg_segment_words <= segment_words;
        end
    end

endmodule
