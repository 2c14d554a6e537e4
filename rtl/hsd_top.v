// ============================================================================
// hsd_top.v   Hyperspectral decoder hard macro top
// ============================================================================

module hsd_top #(
    parameter LANES = 3
) (
    // Clocks and resets
    input  wire        clk,
    input  wire        reg_clk,
    input  wire        rst_n,
    input  wire        reg_rst_n,

    // Compressed segment in, last word first
    input  wire [63:0] s_code_tdata,
    input  wire        s_code_tvalid,
    output wire        s_code_tready,
    input  wire        s_code_tlast,

    // Mapped residuals out, reverse order
    output wire [31:0] m_resid_tdata,
    output wire        m_resid_tvalid,
    input  wire        m_resid_tready,
    output wire        m_resid_tlast,

    // Mapped residuals in, group-interleaved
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
    output wire        m_sample_tlast,

    // AXI4-Lite slave on reg_clk
    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:0]  s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    // Interrupt on reg_clk
    output wire        irq,

    // Scan, stitched after placement
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Core clock
    // ------------------------------------------------------------------------

    // Always open, so that every clk sink is behind the same number of gate
    // levels as the units' gated clocks
    wire core_clk;

    hsd_clock_gate u_core_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (core_clk)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_reset_n;
    wire core_reset_level_n;
    wire register_reset_n;
    wire register_reset_level_n;

    hsd_reset_sync u_core_reset (
        .clk         (core_clk),
        .scan_mode   (scan_mode),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_n)
    );

    hsd_reset_sync u_register_reset (
        .clk         (reg_clk),
        .scan_mode   (scan_mode),
        .reset_in_n  (reg_rst_n),
        .reset_out_n (register_reset_n)
    );

    // Reset levels sampled in their own clock, asserted and released
    // synchronously, for the flops that the other domain reads
    hsd_sync u_core_reset_level (
        .clk       (core_clk),
        .level_in  (rst_n),
        .level_out (core_reset_level_n)
    );

    hsd_sync u_register_reset_level (
        .clk       (reg_clk),
        .level_in  (reg_rst_n),
        .level_out (register_reset_level_n)
    );

    // ------------------------------------------------------------------------
    // Register bank
    // ------------------------------------------------------------------------

    wire        start_toggle;
    wire        start_pass;
    wire [9:0]  image_x;
    wire [15:0] image_y;
    wire [8:0]  image_z;
    wire [4:0]  quant_m;
    wire [2:0]  quant_theta;
    wire [3:0]  quant_phi;
    wire [3:0]  quant_psi;
    wire [3:0]  weight_vmin;
    wire [3:0]  weight_vmax;
    wire [3:0]  weight_tinc;
    wire [5:0]  entropy_umax;
    wire [3:0]  entropy_gamma0;
    wire [3:0]  entropy_gammastar;
    wire [31:0] segment_words;

    wire        done_toggle;
    wire        core_busy;
    wire        core_pass;
    wire        core_error;
    wire [1:0]  core_error_cause;
    wire [31:0] core_words_read;
    wire [31:0] core_error_word;
    wire [1:0]  core_error_step;

    hsd_regbank #(
        .LANES (LANES)
    ) u_regbank (
        .reg_clk            (reg_clk),
        .reset_n            (register_reset_n),
        .reset_level_n      (register_reset_level_n),
        .s_axil_awaddr      (s_axil_awaddr[7:2]),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_araddr      (s_axil_araddr[7:2]),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .irq                (irq),
        .core_reset_level_n (core_reset_level_n),
        .done_toggle        (done_toggle),
        .core_busy          (core_busy),
        .core_pass          (core_pass),
        .core_error         (core_error),
        .core_error_cause   (core_error_cause),
        .core_words_read    (core_words_read),
        .core_error_word    (core_error_word),
        .core_error_step    (core_error_step),
        .start_toggle       (start_toggle),
        .start_pass         (start_pass),
        .image_x            (image_x),
        .image_y            (image_y),
        .image_z            (image_z),
        .quant_m            (quant_m),
        .quant_theta        (quant_theta),
        .quant_phi          (quant_phi),
        .quant_psi          (quant_psi),
        .weight_vmin        (weight_vmin),
        .weight_vmax        (weight_vmax),
        .weight_tinc        (weight_tinc),
        .entropy_umax       (entropy_umax),
        .entropy_gamma0     (entropy_gamma0),
        .entropy_gammastar  (entropy_gammastar),
        .segment_words      (segment_words)
    );

    // ------------------------------------------------------------------------
    // Pass control
    // ------------------------------------------------------------------------

    wire        decode_start;
    wire        reconstruct_start;
    wire [9:0]  cfg_nx;
    wire [15:0] cfg_ny;
    wire [8:0]  cfg_nz;
    wire [4:0]  cfg_m;
    wire [2:0]  cfg_theta;
    wire [3:0]  cfg_phi;
    wire [3:0]  cfg_psi;
    wire [3:0]  cfg_vmin;
    wire [3:0]  cfg_vmax;
    wire [3:0]  cfg_tinc;
    wire [5:0]  cfg_umax;
    wire [3:0]  cfg_gamma0;
    wire [3:0]  cfg_gammastar;
    wire [31:0] cfg_segment_words;
    wire        decode_done;
    wire        decode_error;
    wire [1:0]  decode_error_cause;
    wire [31:0] decode_words_read;
    wire [31:0] decode_error_word;
    wire [1:0]  decode_error_step;
    wire        reconstruct_done;

    hsd_control u_control (
        .clk                    (core_clk),
        .reset_n                (core_reset_n),
        .reset_level_n          (core_reset_level_n),
        .register_reset_level_n (register_reset_level_n),
        .start_toggle           (start_toggle),
        .start_pass             (start_pass),
        .image_x                (image_x),
        .image_y                (image_y),
        .image_z                (image_z),
        .quant_m                (quant_m),
        .quant_theta            (quant_theta),
        .quant_phi              (quant_phi),
        .quant_psi              (quant_psi),
        .weight_vmin            (weight_vmin),
        .weight_vmax            (weight_vmax),
        .weight_tinc            (weight_tinc),
        .entropy_umax           (entropy_umax),
        .entropy_gamma0         (entropy_gamma0),
        .entropy_gammastar      (entropy_gammastar),
        .segment_words          (segment_words),
        .done_toggle            (done_toggle),
        .busy                   (core_busy),
        .pass                   (core_pass),
        .error                  (core_error),
        .error_cause            (core_error_cause),
        .words_read             (core_words_read),
        .error_word             (core_error_word),
        .error_step             (core_error_step),
        .decode_start           (decode_start),
        .reconstruct_start      (reconstruct_start),
        .cfg_nx                 (cfg_nx),
        .cfg_ny                 (cfg_ny),
        .cfg_nz                 (cfg_nz),
        .cfg_m                  (cfg_m),
        .cfg_theta              (cfg_theta),
        .cfg_phi                (cfg_phi),
        .cfg_psi                (cfg_psi),
        .cfg_vmin               (cfg_vmin),
        .cfg_vmax               (cfg_vmax),
        .cfg_tinc               (cfg_tinc),
        .cfg_umax               (cfg_umax),
        .cfg_gamma0             (cfg_gamma0),
        .cfg_gammastar          (cfg_gammastar),
        .cfg_segment_words      (cfg_segment_words),
        .decode_done            (decode_done),
        .decode_error           (decode_error),
        .decode_error_cause     (decode_error_cause),
        .decode_words_read      (decode_words_read),
        .decode_error_word      (decode_error_word),
        .decode_error_step      (decode_error_step),
        .reconstruct_done       (reconstruct_done)
    );

    // ------------------------------------------------------------------------
    // Pass 1, entropy decoder
    // ------------------------------------------------------------------------

    wire decoder_clock_request;
    wire decoder_clock_enable;
    wire decoder_clk;

    assign decoder_clock_enable = decode_start | decoder_clock_request;

    hsd_clock_gate u_decoder_gate (
        .clk         (clk),
        .enable      (decoder_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (decoder_clk)
    );

    hsd_entropy_decoder u_decoder (
        .clk               (decoder_clk),
        .rst_n             (core_reset_n),
        .scan_mode         (scan_mode),
        .start             (decode_start),
        .cfg_nx            (cfg_nx),
        .cfg_ny            (cfg_ny),
        .cfg_nz            (cfg_nz),
        .cfg_umax          (cfg_umax),
        .cfg_gamma0        (cfg_gamma0),
        .cfg_gammastar     (cfg_gammastar),
        .cfg_segment_words (cfg_segment_words),
        .busy              (),
        .clock_request     (decoder_clock_request),
        .done              (decode_done),
        .error             (decode_error),
        .error_cause       (decode_error_cause),
        .words_read        (decode_words_read),
        .error_word        (decode_error_word),
        .error_step        (decode_error_step),
        .s_code_tdata      (s_code_tdata),
        .s_code_tvalid     (s_code_tvalid),
        .s_code_tready     (s_code_tready),
        .s_code_tlast      (s_code_tlast),
        .m_resid_tdata     (m_resid_tdata),
        .m_resid_tvalid    (m_resid_tvalid),
        .m_resid_tready    (m_resid_tready),
        .m_resid_tlast     (m_resid_tlast)
    );

    // ------------------------------------------------------------------------
    // Pass 2, predictor
    // ------------------------------------------------------------------------

    wire predictor_clock_request;
    wire predictor_clock_enable;
    wire predictor_clk;

    assign predictor_clock_enable = reconstruct_start | predictor_clock_request;

    hsd_clock_gate u_predictor_gate (
        .clk         (clk),
        .enable      (predictor_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (predictor_clk)
    );

    hsd_predictor #(
        .LANES (LANES)
    ) u_predictor (
        .clk             (predictor_clk),
        .rst_n           (core_reset_n),
        .scan_mode       (scan_mode),
        .start           (reconstruct_start),
        .cfg_nx          (cfg_nx),
        .cfg_ny          (cfg_ny),
        .cfg_nz          (cfg_nz),
        .cfg_m           (cfg_m),
        .cfg_theta       (cfg_theta),
        .cfg_phi         (cfg_phi),
        .cfg_psi         (cfg_psi),
        .cfg_vmin        (cfg_vmin),
        .cfg_vmax        (cfg_vmax),
        .cfg_tinc        (cfg_tinc),
        .busy            (),
        .clock_request   (predictor_clock_request),
        .done            (reconstruct_done),
        .s_resid_tdata   (s_resid_tdata),
        .s_resid_tvalid  (s_resid_tvalid),
        .s_resid_tready  (s_resid_tready),
        .s_resid_tlast   (s_resid_tlast),
        .s_prev_tdata    (s_prev_tdata),
        .s_prev_tvalid   (s_prev_tvalid),
        .s_prev_tready   (s_prev_tready),
        .s_prev_tlast    (s_prev_tlast),
        .m_sample_tdata  (m_sample_tdata),
        .m_sample_tvalid (m_sample_tvalid),
        .m_sample_tready (m_sample_tready),
        .m_sample_tlast  (m_sample_tlast)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    assign scan_out = 8'd0;

endmodule
