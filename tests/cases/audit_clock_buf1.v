// Audit case: a drive-1 buffer in a clock tree, behind a clock gate

module fpv_chain (clk_core, enable, scan_en, data, result);
  input clk_core;
  input enable;
  input scan_en;
  input data;
  output result;
  wire gated;
  wire leaf;

  sg13g2_slgcp_1 u_gate (.CLK(clk_core), .GATE(enable), .SCE(scan_en), .GCLK(gated));
  sg13g2_buf_1 u_leaf (.A(gated), .X(leaf));
  sg13g2_dfrbpq_1 u_hold (.CLK(leaf), .D(data), .RESET_B(1'b1), .Q(result));
endmodule
