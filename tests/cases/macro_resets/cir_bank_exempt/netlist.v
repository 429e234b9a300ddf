module fpv_chain (clk_core,
    rst_core_n,
    rb_req);
 input clk_core;
 input rst_core_n;
 input rb_req;

 wire \u_banks.write_index[0] ;
 wire \u_banks.write_valid ;
 wire \u_banks.write_data[0] ;
 wire _0301_;
 wire _0302_;
 wire net31;
 wire net32;

 sg13g2_tielo tie_31 (.L_LO(net31));
 sg13g2_tiehi tie_32 (.L_HI(net32));
 sg13g2_sdfrbpq_1 \u_banks.write_index[0]$_SDFFE_PN0P_  (.Q(\u_banks.write_index[0] ),
    .CLK(clk_core),
    .RESET_B(net32),
    .SCD(net31),
    .D(_0301_),
    .SCE(net31));
 sg13g2_sdfrbpq_1 \u_banks.write_data[0]$_DFFE_PP_  (.Q(\u_banks.write_data[0] ),
    .CLK(clk_core),
    .RESET_B(net32),
    .SCD(net31),
    .D(_0301_),
    .SCE(net31));
 sg13g2_sdfrbpq_1 \u_banks.write_valid$_DFF_PN0_  (.Q(\u_banks.write_valid ),
    .CLK(clk_core),
    .RESET_B(rst_core_n),
    .SCD(net31),
    .D(rb_req),
    .SCE(net31));
 sg13g2_mux2_1 _3001_ (.A0(\u_banks.write_index[0] ),
    .A1(\u_banks.write_data[0] ),
    .S(\u_banks.write_valid ),
    .X(_0302_));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_banks.u_bank0.u_macro  (.A_DIN({63'h0000000000000000,
    _0302_}),
    .A_BIST_DIN(64'h0000000000000000),
    .A_BM(64'hffffffffffffffff),
    .A_BIST_BM(64'h0000000000000000),
    .A_DOUT(),
    .A_ADDR({7'h00,
    \u_banks.write_index[0] }),
    .A_BIST_ADDR(8'h00),
    .A_CLK(clk_core),
    .A_REN(net31),
    .A_WEN(net32),
    .A_MEN(net32),
    .A_DLY(net32),
    .A_BIST_EN(net31),
    .A_BIST_CLK(net31),
    .A_BIST_REN(net31),
    .A_BIST_WEN(net31),
    .A_BIST_MEN(net31));
endmodule
