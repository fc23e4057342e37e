// Top stand-in with the test clock divider that a capture pulse advances
module jacksmelt (clk, rst_n, adc_lane0, adc_lane1, adc_lane2, adc_lane3, pps, stream_data, stream_valid,
    stream_first, ring_clk, ring_rst_n, ring_in_data, ring_in_frame, ring_out_data, ring_out_frame, tck,
    test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input [7:0] adc_lane0;
 input [7:0] adc_lane1;
 input [7:0] adc_lane2;
 input [7:0] adc_lane3;
 input pps;
 output [63:0] stream_data;
 output stream_valid;
 output stream_first;
 input ring_clk;
 input ring_rst_n;
 input [7:0] ring_in_data;
 input ring_in_frame;
 output [7:0] ring_out_data;
 output ring_out_frame;
 input tck;
 input test_mode;
 input scan_en;
 input [19:0] scan_in;
 output [19:0] scan_out;
 wire tck_n;
 wire low;
 wire core_clk;
 wire [4:0] q;
 wire [4:0] nq;
 wire [4:0] phase;
 wire [4:0] next;
 wire [4:0] shift_clk;
 wire [4:0] group_clk;
 sg13g2_tielo u_low (.L_LO(low));
 sg13g2_inv_1 u_tck_n (.A(tck), .Y(tck_n));
 sg13g2_dfrbpq_1 u_phase_0 (.D(next[0]), .CLK(tck_n), .RESET_B(test_mode), .Q(q[0]));
 sg13g2_inv_1 u_phase_n_0 (.A(q[0]), .Y(nq[0]));
 sg13g2_dfrbpq_1 u_phase_1 (.D(next[1]), .CLK(tck_n), .RESET_B(test_mode), .Q(q[1]));
 sg13g2_inv_1 u_phase_n_1 (.A(q[1]), .Y(nq[1]));
 sg13g2_dfrbpq_1 u_phase_2 (.D(next[2]), .CLK(tck_n), .RESET_B(test_mode), .Q(q[2]));
 sg13g2_inv_1 u_phase_n_2 (.A(q[2]), .Y(nq[2]));
 sg13g2_dfrbpq_1 u_phase_3 (.D(next[3]), .CLK(tck_n), .RESET_B(test_mode), .Q(q[3]));
 sg13g2_inv_1 u_phase_n_3 (.A(q[3]), .Y(nq[3]));
 sg13g2_dfrbpq_1 u_phase_4 (.D(next[4]), .CLK(tck_n), .RESET_B(test_mode), .Q(q[4]));
 sg13g2_inv_1 u_phase_n_4 (.A(q[4]), .Y(nq[4]));
 assign phase = {q[4:1], nq[0]};
 assign next = {q[3:1], nq[0], nq[4]};
 sg13g2_slgcp_1 u_shift_gate_0 (.GATE(phase[0]), .SCE(low), .CLK(tck), .GCLK(shift_clk[0]));
 sg13g2_mux2_1 u_group_mux_0 (.A0(tck), .A1(shift_clk[0]), .S(scan_en), .X(group_clk[0]));
 sg13g2_slgcp_1 u_shift_gate_1 (.GATE(phase[1]), .SCE(low), .CLK(tck), .GCLK(shift_clk[1]));
 sg13g2_mux2_1 u_group_mux_1 (.A0(tck), .A1(shift_clk[1]), .S(scan_en), .X(group_clk[1]));
 sg13g2_slgcp_1 u_shift_gate_2 (.GATE(phase[2]), .SCE(low), .CLK(tck), .GCLK(shift_clk[2]));
 sg13g2_mux2_1 u_group_mux_2 (.A0(tck), .A1(shift_clk[2]), .S(scan_en), .X(group_clk[2]));
 sg13g2_slgcp_1 u_shift_gate_3 (.GATE(phase[3]), .SCE(low), .CLK(tck), .GCLK(shift_clk[3]));
 sg13g2_mux2_1 u_group_mux_3 (.A0(tck), .A1(shift_clk[3]), .S(scan_en), .X(group_clk[3]));
 sg13g2_slgcp_1 u_shift_gate_4 (.GATE(phase[4]), .SCE(low), .CLK(tck), .GCLK(shift_clk[4]));
 sg13g2_mux2_1 u_group_mux_4 (.A0(tck), .A1(shift_clk[4]), .S(scan_en), .X(group_clk[4]));
 sg13g2_mux2_1 u_core_mux (.A0(clk), .A1(group_clk[0]), .S(test_mode), .X(core_clk));
 wire state_reg_0_0_q;
 sg13g2_sdfrbpq_1 state_reg_0_0 (.D(adc_lane0[0]), .SCD(scan_in[0]), .SCE(scan_en), .CLK(core_clk), .RESET_B(rst_n), .Q(state_reg_0_0_q));
 wire state_reg_0_1_q;
 sg13g2_sdfrbpq_1 state_reg_0_1 (.D(adc_lane0[1]), .SCD(state_reg_0_0_q), .SCE(scan_en), .CLK(core_clk), .RESET_B(rst_n), .Q(state_reg_0_1_q));
 assign scan_out[0] = state_reg_0_1_q;
 wire state_reg_1_0_q;
 sg13g2_sdfrbpq_1 state_reg_1_0 (.D(adc_lane0[2]), .SCD(scan_in[1]), .SCE(scan_en), .CLK(core_clk), .RESET_B(rst_n), .Q(state_reg_1_0_q));
 wire state_reg_1_1_q;
 sg13g2_sdfrbpq_1 state_reg_1_1 (.D(adc_lane0[3]), .SCD(state_reg_1_0_q), .SCE(scan_en), .CLK(core_clk), .RESET_B(rst_n), .Q(state_reg_1_1_q));
 assign scan_out[1] = state_reg_1_1_q;
 wire state_reg_2_0_q;
 sg13g2_sdfrbpq_1 state_reg_2_0 (.D(adc_lane0[4]), .SCD(scan_in[2]), .SCE(scan_en), .CLK(core_clk), .RESET_B(rst_n), .Q(state_reg_2_0_q));
 wire state_reg_2_1_q;
 sg13g2_sdfrbpq_1 state_reg_2_1 (.D(adc_lane0[5]), .SCD(state_reg_2_0_q), .SCE(scan_en), .CLK(core_clk), .RESET_B(rst_n), .Q(state_reg_2_1_q));
 assign scan_out[2] = state_reg_2_1_q;
 wire state_reg_3_0_q;
 sg13g2_sdfrbpq_1 state_reg_3_0 (.D(adc_lane0[6]), .SCD(scan_in[3]), .SCE(scan_en), .CLK(core_clk), .RESET_B(rst_n), .Q(state_reg_3_0_q));
 wire state_reg_3_1_q;
 sg13g2_sdfrbpq_1 state_reg_3_1 (.D(adc_lane0[7]), .SCD(state_reg_3_0_q), .SCE(scan_en), .CLK(core_clk), .RESET_B(rst_n), .Q(state_reg_3_1_q));
 assign scan_out[3] = state_reg_3_1_q;
 channelizer u_chan0 (.clk(clk), .test_clk(group_clk[1]), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4]), .adc_sample(adc_lane0),
    .coef_word(48'd0), .spectrum_start(1'b0), .run(1'b0), .requant_shift(4'd0), .wt_valid(1'b0), .wt_multiply(1'b0),
    .wt_channel(5'd0), .wt_data(32'd0), .bank_swap(1'b0), .chan_valid(), .chan_first(), .chan_data(), .overflow());
 channelizer u_chan1 (.clk(clk), .test_clk(group_clk[2]), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]), .adc_sample(adc_lane1),
    .coef_word(48'd0), .spectrum_start(1'b0), .run(1'b0), .requant_shift(4'd0), .wt_valid(1'b0), .wt_multiply(1'b0),
    .wt_channel(5'd0), .wt_data(32'd0), .bank_swap(1'b0), .chan_valid(), .chan_first(), .chan_data(), .overflow());
 channelizer u_chan2 (.clk(clk), .test_clk(group_clk[3]), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]), .adc_sample(adc_lane2),
    .coef_word(48'd0), .spectrum_start(1'b0), .run(1'b0), .requant_shift(4'd0), .wt_valid(1'b0), .wt_multiply(1'b0),
    .wt_channel(5'd0), .wt_data(32'd0), .bank_swap(1'b0), .chan_valid(), .chan_first(), .chan_data(), .overflow());
 channelizer u_chan3 (.clk(clk), .test_clk(group_clk[4]), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[19:16]), .scan_out(scan_out[19:16]), .adc_sample(adc_lane3),
    .coef_word(48'd0), .spectrum_start(1'b0), .run(1'b0), .requant_shift(4'd0), .wt_valid(1'b0), .wt_multiply(1'b0),
    .wt_channel(5'd0), .wt_data(32'd0), .bank_swap(1'b0), .chan_valid(), .chan_first(), .chan_data(), .overflow());
 assign stream_data = 64'd0;
 assign stream_valid = 1'b0;
 assign stream_first = 1'b0;
 assign ring_out_data = 8'd0;
 assign ring_out_frame = 1'b0;
endmodule
