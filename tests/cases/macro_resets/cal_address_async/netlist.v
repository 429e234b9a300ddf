module fpv_top (clk_core,
    rst_core_n,
    apb_pwdata);
 input clk_core;
 input rst_core_n;
 input [31:0] apb_pwdata;

 wire \u_angle_checker.round_cal_sel[0] ;
 wire \u_angle_checker.table_index[0] ;
 wire _0101_;
 wire _0102_;
 wire net11;
 wire net12;

 sg13g2_tielo tie_11 (.L_LO(net11));
 sg13g2_tiehi tie_12 (.L_HI(net12));
 sg13g2_sdfrbpq_1 \u_angle_checker.round_cal_sel[0]$_DFFE_PP0P_  (.Q(\u_angle_checker.round_cal_sel[0] ),
    .CLK(clk_core),
    .RESET_B(rst_core_n),
    .SCD(net11),
    .D(_0101_),
    .SCE(net11));
 sg13g2_sdfrbpq_1 \u_angle_checker.table_index[0]$_SDFFE_PP0P_  (.Q(\u_angle_checker.table_index[0] ),
    .CLK(clk_core),
    .RESET_B(net12),
    .SCD(net11),
    .D(_0101_),
    .SCE(net11));
 sg13g2_xor2_1 _1001_ (.A(\u_angle_checker.round_cal_sel[0] ),
    .B(\u_angle_checker.table_index[0] ),
    .X(_0102_));
 RM_IHPSG13_1P_256x32_c2_bm_bist \u_angle_checker.u_cal_table.u_macro  (.A_DIN(apb_pwdata),
    .A_BIST_DIN(32'h00000000),
    .A_BM(32'hffffffff),
    .A_BIST_BM(32'h00000000),
    .A_DOUT(),
    .A_ADDR({7'h00,
    _0102_}),
    .A_BIST_ADDR(8'h00),
    .A_CLK(clk_core),
    .A_REN(net12),
    .A_WEN(net11),
    .A_MEN(net12),
    .A_DLY(net12),
    .A_BIST_EN(net11),
    .A_BIST_CLK(net11),
    .A_BIST_REN(net11),
    .A_BIST_WEN(net11),
    .A_BIST_MEN(net11));
endmodule
