// Audit case: approved cells only, with a drive-2 clock buffer

module fpv_chain (clk_core, enable, scan_en, data, result);
  input clk_core;
  input enable;
  input scan_en;
  input data;
  output result;
  wire gated;
  wire leaf;
  wire slow;

  sg13g2_slgcp_1 u_gate (.CLK(clk_core), .GATE(enable), .SCE(scan_en), .GCLK(gated));
  sg13g2_buf_2 u_leaf (.A(gated), .X(leaf));
  sg13g2_buf_1 u_data (.A(data), .X(slow));
  sg13g2_dfrbpq_1 u_hold (.CLK(leaf), .D(slow), .RESET_B(1'b1), .Q(result));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_bank (.A_CLK(clk_core));
endmodule
