// ============================================================================
// hsd_entropy_decoder_stub.sv   Pass 1 stand-in for the control testbench
// ============================================================================

// The pass lasts cfg_segment_words[15:0] cycles. Bit 31 asks for an error
// with the cause in bits 30:29, and words_read is cfg_segment_words + 1.
// After an error error_word is cfg_segment_words + 3 and error_step is -1,
// so that ERROR_WORD reads cfg_segment_words + 2; both are 0 without an
// error. As in the decoder, done is a pulse cleared by rst_n, while the
// results (error being a level) are set at the end, held to the next start
// and cleared by it alone. The clock request stays high, so the stub's
// clock is never gated.
module hsd_entropy_decoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        start,
    input  wire [9:0]  cfg_nx,
    input  wire [15:0] cfg_ny,
    input  wire [8:0]  cfg_nz,
    input  wire [5:0]  cfg_umax,
    input  wire [3:0]  cfg_gamma0,
    input  wire [3:0]  cfg_gammastar,
    input  wire [31:0] cfg_segment_words,
    output reg         busy,
    output wire        clock_request,
    output reg         done,
    output reg         error,
    output reg  [1:0]  error_cause,
    output reg  [31:0] words_read,
    output reg  [31:0] error_word,
    output reg  [1:0]  error_step,
    input  wire [63:0] s_code_tdata,
    input  wire        s_code_tvalid,
    output wire        s_code_tready,
    input  wire        s_code_tlast,
    output wire [31:0] m_resid_tdata,
    output wire        m_resid_tvalid,
    input  wire        m_resid_tready,
    output wire        m_resid_tlast
);

    int        starts;
    int        dones;
    int        config_changes;
    reg [80:0] config_at_start;
    reg [15:0] remaining;

    wire [80:0] config_now = {cfg_nx, cfg_ny, cfg_nz, cfg_umax, cfg_gamma0,
                              cfg_gammastar, cfg_segment_words};

    assign clock_request  = 1'b1;
    assign s_code_tready  = 1'b0;
    assign m_resid_tdata  = 32'd0;
    assign m_resid_tvalid = 1'b0;
    assign m_resid_tlast  = 1'b0;

    initial begin
        starts = 0;
        dones = 0;
        config_changes = 0;
    end

    wire finish = busy && !start && remaining == 16'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            remaining <= 16'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                starts <= starts + 1;
                config_at_start <= config_now;
                busy <= 1'b1;
                remaining <= cfg_segment_words[15:0];
            end else if (busy) begin
                if (config_now != config_at_start) begin
                    config_changes <= config_changes + 1;
                end
                if (finish) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                    dones <= dones + 1;
                end else begin
                    remaining <= remaining - 16'd1;
                end
            end
        end
    end

    // Pass results
    always @(posedge clk) begin
        if (start) begin
            error <= 1'b0;
            error_cause <= 2'd0;
            words_read <= 32'd0;
            error_word <= 32'd0;
            error_step <= 2'd0;
        end else if (finish) begin
            error <= cfg_segment_words[31];
            error_cause <= cfg_segment_words[30:29];
            words_read <= cfg_segment_words + 32'd1;
            error_word <= cfg_segment_words[31] ? cfg_segment_words + 32'd3 : 32'd0;
            error_step <= cfg_segment_words[31] ? 2'b11 : 2'b00;
        end
    end

endmodule
