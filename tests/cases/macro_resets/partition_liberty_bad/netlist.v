module fpv_top (clk_core,
    rst_core_n);
 input clk_core;
 input rst_core_n;

 wire [31:0] rpt_data0;
 wire rpt_valid0;
 wire \u_angle_checker.table_index[0] ;
 wire _0401_;
 wire net41;
 wire net42;

 sg13g2_tielo tie_41 (.L_LO(net41));
 sg13g2_tiehi tie_42 (.L_HI(net42));
 fpv_chain u_chain0 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rpt_valid(rpt_valid0),
    .rpt_data(rpt_data0));
 sg13g2_sdfrbpq_1 \u_angle_checker.table_index[0]$_SDFFE_PP0P_  (.Q(\u_angle_checker.table_index[0] ),
    .CLK(clk_core),
    .RESET_B(net42),
    .SCD(net41),
    .D(rpt_valid0),
    .SCE(net41));
 sg13g2_and2_1 _4001_ (.A(rpt_valid0),
    .B(\u_angle_checker.table_index[0] ),
    .X(_0401_));
 RM_IHPSG13_1P_256x32_c2_bm_bist \u_angle_checker.u_cal_table.u_macro  (.A_DIN(rpt_data0),
    .A_BIST_DIN(32'h00000000),
    .A_BM(32'hffffffff),
    .A_BIST_BM(32'h00000000),
    .A_DOUT(),
    .A_ADDR({7'h00,
    \u_angle_checker.table_index[0] }),
    .A_BIST_ADDR(8'h00),
    .A_CLK(clk_core),
    .A_REN(net41),
    .A_WEN(_0401_),
    .A_MEN(net42),
    .A_DLY(net42),
    .A_BIST_EN(net41),
    .A_BIST_CLK(net41),
    .A_BIST_REN(net41),
    .A_BIST_WEN(net41),
    .A_BIST_MEN(net41));
endmodule
