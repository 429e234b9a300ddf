+define+FUNCTIONAL
tests/unit/top/tb_result_unit.sv
rtl/top/fpv_result_unit.v
rtl/common/fpv_sram_256x64.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
