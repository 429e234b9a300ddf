`verilator_config
// Kit memory models are checked by their maker, not by this lint
lint_off -file "*/sg13g2_sram/verilog/*"

// The registers in front of the table pins reset at a clock edge from the same synchronized
// reset that clears the other registers at once, so that no reset edge reaches the macros' pins
lint_off -rule SYNCASYNCNET
