// ============================================================================
// hsd_predictor_stub.sv   Pass 2 stand-in for the control testbench
// ============================================================================

// The pass lasts cfg_nx cycles. The clock request stays high, so the
// stub's clock is never gated.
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
    output reg         busy,
    output wire        clock_request,
    output reg         done,
    input  wire [63:0] s_resid_tdata,
    input  wire        s_resid_tvalid,
    output wire        s_resid_tready,
    input  wire        s_resid_tlast,
    input  wire [31:0] s_prev_tdata,
    input  wire        s_prev_tvalid,
    output wire        s_prev_tready,
    input  wire        s_prev_tlast,
    output wire [63:0] m_sample_tdata,
    output wire        m_sample_tvalid,
    input  wire        m_sample_tready,
    output wire        m_sample_tlast
);

    int        starts;
    int        dones;
    int        config_changes;
    reg [62:0] config_at_start;
    reg [9:0]  remaining;

    wire [62:0] config_now = {cfg_nx, cfg_ny, cfg_nz, cfg_m, cfg_theta, cfg_phi,
                              cfg_psi, cfg_vmin, cfg_vmax, cfg_tinc};

    assign clock_request   = 1'b1;
    assign s_resid_tready  = 1'b0;
    assign s_prev_tready   = 1'b0;
    assign m_sample_tdata  = 64'd0;
    assign m_sample_tvalid = 1'b0;
    assign m_sample_tlast  = 1'b0;

    initial begin
        starts = 0;
        dones = 0;
        config_changes = 0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            remaining <= 10'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                starts <= starts + 1;
                config_at_start <= config_now;
                busy <= 1'b1;
                remaining <= cfg_nx;
            end else if (busy) begin
                if (config_now != config_at_start) begin
                    config_changes <= config_changes + 1;
                end
                if (remaining == 10'd0) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                    dones <= dones + 1;
                end else begin
                    remaining <= remaining - 10'd1;
                end
            end
        end
    end

endmodule
