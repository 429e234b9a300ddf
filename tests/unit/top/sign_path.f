+define+FUNCTIONAL
tests/unit/top/tb_sign_path.sv
rtl/top/fpv_sign_intake.v
rtl/top/fpv_sign_streamer.v
rtl/top/fpv_regs.v
rtl/common/fpv_sram_512x32.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
