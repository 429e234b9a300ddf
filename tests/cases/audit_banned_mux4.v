// Audit case: a 4-input multiplexer, which the cell list bans

module fpv_chain (clk_core, select, data, result);
  input clk_core;
  input [1:0] select;
  input [3:0] data;
  output result;
  wire picked;

  sg13g2_mux4_1 u_pick (.A0(data[0]), .A1(data[1]), .A2(data[2]), .A3(data[3]), .S0(select[0]), .S1(select[1]), .X(picked));
  sg13g2_dfrbpq_1 u_hold (.CLK(clk_core), .D(picked), .RESET_B(1'b1), .Q(result));
endmodule
