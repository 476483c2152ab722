// small netlist for the utilization check: one SRAM, a register, an inverter and a synthesis buffer
module dragonet_chip (input clk, input rst_n, input d, output q);
  wire n1;
  wire n2;
  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram ( .A_CLK(clk) );
  sg13g2_dfrbpq_1 \u_core.state$_DFF_PP0_  ( .CLK(clk), .RESET_B(rst_n), .D(d), .Q(n1) );
  sg13g2_buf_1 _001_ ( .A(n1), .X(n2) );
  sg13g2_inv_1 _002_ ( .A(n2), .Y(q) );
endmodule
