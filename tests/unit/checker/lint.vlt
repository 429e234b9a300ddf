`verilator_config
// Kit memory models are checked by their maker, not by this lint
lint_off -file "*/sg13g2_sram/verilog/*"
