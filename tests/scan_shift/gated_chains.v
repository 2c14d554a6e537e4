// ============================================================================
// gated_chains.v   Small scan netlist behind three clock gates
// ============================================================================

module hsd_top (clk, reg_clk, rst_n, reg_rst_n, scan_en, scan_mode, scan_in, scan_out);
 input clk;
 input reg_clk;
 input rst_n;
 input reg_rst_n;
 input scan_en;
 input scan_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire core_clk;
 wire decoder_clk;
 wire predictor_clk;
 wire clk_buffered;
 wire scan_en_buffered;
 wire decoder_enable;
 wire predictor_enable;
 wire q0_0;
 wire q0_1;
 wire q0_2;
 wire q0_3;
 wire q1_0;
 wire q1_1;
 wire q1_2;
 wire q1_3;
 wire q2_0;
 wire q2_1;
 wire q2_2;
 wire q2_3;
 wire q3_0;
 wire q3_1;
 wire q3_2;
 wire q3_3;
 wire q4_0;
 wire q4_1;
 wire q4_2;
 wire q4_3;
 wire q5_0;
 wire q5_1;
 wire q5_2;
 wire q5_3;
 wire q6_0;
 wire q6_1;
 wire q6_2;
 wire q6_3;
 wire q7_0;
 wire q7_1;
 wire q7_2;
 wire q7_3;

 sg13g2_buf_1 scan_en_buffer (.A(scan_en),
    .X(scan_en_buffered));
 sg13g2_buf_1 clk_buffer (.A(clk),
    .X(clk_buffered));
 sg13g2_and2_1 decoder_enable_and (.A(q1_0),
    .B(q2_2),
    .X(decoder_enable));
 sg13g2_and2_1 predictor_enable_and (.A(q3_1),
    .B(q4_3),
    .X(predictor_enable));
 sg13g2_slgcp_1 \u_core_gate.u_cell  (.GCLK(core_clk),
    .CLK(clk),
    .GATE(1'b1),
    .SCE(scan_en_buffered));
 sg13g2_slgcp_1 \u_decoder_gate.u_cell  (.GCLK(decoder_clk),
    .CLK(clk),
    .GATE(decoder_enable),
    .SCE(scan_en_buffered));
 sg13g2_slgcp_1 \u_predictor_gate.u_cell  (.GCLK(predictor_clk),
    .CLK(clk),
    .GATE(predictor_enable),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop0_0 (.Q(q0_0),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(q1_0),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop0_1 (.Q(q0_1),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(q0_0),
    .D(q1_1),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop0_2 (.Q(q0_2),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(q0_1),
    .D(q1_2),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop0_3 (.Q(q0_3),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(q0_2),
    .D(q1_3),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop1_0 (.Q(q1_0),
    .CLK(decoder_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(q2_0),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop1_1 (.Q(q1_1),
    .CLK(decoder_clk),
    .RESET_B(rst_n),
    .SCD(q1_0),
    .D(q2_1),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop1_2 (.Q(q1_2),
    .CLK(decoder_clk),
    .RESET_B(rst_n),
    .SCD(q1_1),
    .D(q2_2),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop1_3 (.Q(q1_3),
    .CLK(decoder_clk),
    .RESET_B(rst_n),
    .SCD(q1_2),
    .D(q2_3),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop2_0 (.Q(q2_0),
    .CLK(decoder_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[2]),
    .D(q3_0),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop2_1 (.Q(q2_1),
    .CLK(decoder_clk),
    .RESET_B(rst_n),
    .SCD(q2_0),
    .D(q3_1),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop2_2 (.Q(q2_2),
    .CLK(decoder_clk),
    .RESET_B(rst_n),
    .SCD(q2_1),
    .D(q3_2),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop2_3 (.Q(q2_3),
    .CLK(decoder_clk),
    .RESET_B(rst_n),
    .SCD(q2_2),
    .D(q3_3),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop3_0 (.Q(q3_0),
    .CLK(predictor_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[3]),
    .D(q4_0),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop3_1 (.Q(q3_1),
    .CLK(predictor_clk),
    .RESET_B(rst_n),
    .SCD(q3_0),
    .D(q4_1),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop3_2 (.Q(q3_2),
    .CLK(predictor_clk),
    .RESET_B(rst_n),
    .SCD(q3_1),
    .D(q4_2),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop3_3 (.Q(q3_3),
    .CLK(predictor_clk),
    .RESET_B(rst_n),
    .SCD(q3_2),
    .D(q4_3),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop4_0 (.Q(q4_0),
    .CLK(predictor_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[4]),
    .D(q5_0),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop4_1 (.Q(q4_1),
    .CLK(predictor_clk),
    .RESET_B(rst_n),
    .SCD(q4_0),
    .D(q5_1),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop4_2 (.Q(q4_2),
    .CLK(predictor_clk),
    .RESET_B(rst_n),
    .SCD(q4_1),
    .D(q5_2),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop4_3 (.Q(q4_3),
    .CLK(predictor_clk),
    .RESET_B(rst_n),
    .SCD(q4_2),
    .D(q5_3),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop5_0 (.Q(q5_0),
    .CLK(clk_buffered),
    .RESET_B(rst_n),
    .SCD(scan_in[5]),
    .D(q6_0),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop5_1 (.Q(q5_1),
    .CLK(clk_buffered),
    .RESET_B(rst_n),
    .SCD(q5_0),
    .D(q6_1),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop5_2 (.Q(q5_2),
    .CLK(clk_buffered),
    .RESET_B(rst_n),
    .SCD(q5_1),
    .D(q6_2),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop5_3 (.Q(q5_3),
    .CLK(clk_buffered),
    .RESET_B(rst_n),
    .SCD(q5_2),
    .D(q6_3),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop6_0 (.Q(q6_0),
    .CLK(clk_buffered),
    .RESET_B(rst_n),
    .SCD(scan_in[6]),
    .D(q7_0),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop6_1 (.Q(q6_1),
    .CLK(clk_buffered),
    .RESET_B(rst_n),
    .SCD(q6_0),
    .D(q7_1),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop6_2 (.Q(q6_2),
    .CLK(clk_buffered),
    .RESET_B(rst_n),
    .SCD(q6_1),
    .D(q7_2),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop6_3 (.Q(q6_3),
    .CLK(clk_buffered),
    .RESET_B(rst_n),
    .SCD(q6_2),
    .D(q7_3),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop7_0 (.Q(q7_0),
    .CLK(reg_clk),
    .RESET_B(reg_rst_n),
    .SCD(scan_in[7]),
    .D(q0_0),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop7_1 (.Q(q7_1),
    .CLK(reg_clk),
    .RESET_B(reg_rst_n),
    .SCD(q7_0),
    .D(q0_1),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop7_2 (.Q(q7_2),
    .CLK(reg_clk),
    .RESET_B(reg_rst_n),
    .SCD(q7_1),
    .D(q0_2),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 flop7_3 (.Q(q7_3),
    .CLK(reg_clk),
    .RESET_B(reg_rst_n),
    .SCD(q7_2),
    .D(q0_3),
    .SCE(scan_en_buffered));
 assign scan_out[0] = q0_3;
 assign scan_out[1] = q1_3;
 assign scan_out[2] = q2_3;
 assign scan_out[3] = q3_3;
 assign scan_out[4] = q4_3;
 assign scan_out[5] = q5_3;
 assign scan_out[6] = q6_3;
 assign scan_out[7] = q7_3;
endmodule
