module capture_tiny (core_clk,
    data_in,
    rst_n,
    scan_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input data_in;
 input rst_n;
 input scan_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire core_clk_core;
 wire data_in_core;
 wire rst_n_core;
 wire scan_clk_core;
 wire scan_en_core;
 wire test_mode_core;
 wire scan_in0_core;
 wire scan_in1_core;
 wire clk_mux;
 wire clk;
 wire clk_n;
 wire reset_b;
 wire shift;
 wire c0;
 wire c1;
 wire d1;
 wire d1_next;
 wire d2;
 wire d3;
 wire d3_next;
 wire n0;
 wire enable_a;
 wire enable_b;
 wire gclk_a;
 wire gclk_a_buffered;
 wire gclk_b;

 sg13g2_IOPadIn pad_core_clk (.p2c(core_clk_core),
    .pad(core_clk));
 sg13g2_IOPadIn pad_data_in (.p2c(data_in_core),
    .pad(data_in));
 sg13g2_IOPadIn pad_rst_n (.p2c(rst_n_core),
    .pad(rst_n));
 sg13g2_IOPadIn pad_scan_clk (.p2c(scan_clk_core),
    .pad(scan_clk));
 sg13g2_IOPadIn pad_scan_en (.p2c(scan_en_core),
    .pad(scan_en));
 sg13g2_IOPadIn pad_test_mode (.p2c(test_mode_core),
    .pad(test_mode));
 sg13g2_IOPadIn pad_scan_in0 (.p2c(scan_in0_core),
    .pad(scan_in[0]));
 sg13g2_IOPadIn pad_scan_in1 (.p2c(scan_in1_core),
    .pad(scan_in[1]));
 sg13g2_IOPadOut16mA pad_scan_out0 (.c2p(d1),
    .pad(scan_out[0]));
 sg13g2_IOPadOut16mA pad_scan_out1 (.c2p(n0),
    .pad(scan_out[1]));
 sg13g2_IOPadVdd pad_vdd ();

 sg13g2_mux2_1 clock_mux (.A0(core_clk_core),
    .A1(scan_clk_core),
    .S(test_mode_core),
    .X(clk_mux));
 sg13g2_buf_2 clock_buffer (.A(clk_mux),
    .X(clk));
 sg13g2_inv_1 clock_inverter (.A(clk),
    .Y(clk_n));
 sg13g2_buf_1 reset_buffer (.A(rst_n_core),
    .X(reset_b));
 sg13g2_buf_1 scan_enable_buffer (.A(scan_en_core),
    .X(shift));

 sg13g2_sdfrbpq_1 control0 (.Q(c0),
    .CLK(clk),
    .RESET_B(reset_b),
    .SCD(scan_in0_core),
    .D(data_in_core),
    .SCE(shift));
 sg13g2_sdfrbpq_1 control1 (.Q(c1),
    .CLK(clk),
    .RESET_B(reset_b),
    .SCD(c0),
    .D(c0),
    .SCE(shift));
 sg13g2_and2_1 enable_a_and (.A(c0),
    .B(c1),
    .X(enable_a));
 sg13g2_xor2_1 enable_b_xor (.A(c1),
    .B(d1),
    .X(enable_b));

 sg13g2_slgcp_1 gate_a (.GATE(enable_a),
    .SCE(shift),
    .CLK(clk),
    .GCLK(gclk_a));
 sg13g2_buf_1 gate_a_buffer (.A(gclk_a),
    .X(gclk_a_buffered));
 sg13g2_slgcp_1 gate_b (.GATE(enable_b),
    .SCE(shift),
    .CLK(gclk_a_buffered),
    .GCLK(gclk_b));

 sg13g2_xnor2_1 data1_logic (.A(d1),
    .B(data_in_core),
    .Y(d1_next));
 sg13g2_sdfrbpq_1 data1 (.Q(d1),
    .CLK(gclk_a_buffered),
    .RESET_B(reset_b),
    .SCD(c1),
    .D(d1_next),
    .SCE(shift));
 sg13g2_sdfrbpq_1 data2 (.Q(d2),
    .CLK(gclk_a_buffered),
    .RESET_B(reset_b),
    .SCD(scan_in1_core),
    .D(d1),
    .SCE(shift));
 sg13g2_inv_1 data3_logic (.A(d3),
    .Y(d3_next));
 sg13g2_sdfrbpq_1 data3 (.Q(d3),
    .CLK(gclk_b),
    .RESET_B(reset_b),
    .SCD(d2),
    .D(d3_next),
    .SCE(shift));
 sg13g2_sdfrbpq_1 falling0 (.Q(n0),
    .CLK(clk_n),
    .RESET_B(reset_b),
    .SCD(d3),
    .D(d3),
    .SCE(shift));
endmodule
