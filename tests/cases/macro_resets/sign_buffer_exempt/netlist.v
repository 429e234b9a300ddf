module fpv_top (clk_core,
    rst_core_n,
    sts_data);
 input clk_core;
 input rst_core_n;
 input [31:0] sts_data;

 wire [8:0] \u_intake.write_addr ;
 wire _0201_;
 wire net21;
 wire net22;

 sg13g2_tielo tie_21 (.L_LO(net21));
 sg13g2_tiehi tie_22 (.L_HI(net22));
 sg13g2_sdfrbpq_1 \u_intake.write_addr[0]$_DFFE_PN0P_  (.Q(\u_intake.write_addr [0]),
    .CLK(clk_core),
    .RESET_B(rst_core_n),
    .SCD(net21),
    .D(_0201_),
    .SCE(net21));
 sg13g2_sdfrbpq_1 \u_intake.write_addr[1]$_DFFE_PN0P_  (.Q(\u_intake.write_addr [1]),
    .CLK(clk_core),
    .RESET_B(rst_core_n),
    .SCD(net21),
    .D(_0201_),
    .SCE(net21));
 sg13g2_inv_1 _2001_ (.A(\u_intake.write_addr [0]),
    .Y(_0201_));
 RM_IHPSG13_1P_512x32_c2_bm_bist \u_intake.u_sign_buf0.u_macro  (.A_DIN(sts_data),
    .A_BIST_DIN(32'h00000000),
    .A_BM(32'hffffffff),
    .A_BIST_BM(32'h00000000),
    .A_DOUT(),
    .A_ADDR({7'h00,
    \u_intake.write_addr [1:0]}),
    .A_BIST_ADDR(9'h000),
    .A_CLK(clk_core),
    .A_REN(net21),
    .A_WEN(net22),
    .A_MEN(net22),
    .A_DLY(net22),
    .A_BIST_EN(net21),
    .A_BIST_CLK(net21),
    .A_BIST_REN(net21),
    .A_BIST_WEN(net21),
    .A_BIST_MEN(net21));
endmodule
