# One partition's clock tree slowed threefold

source constraints/fpv_top.func.sdc
set_timing_derate -early -cell_delay 3.0 [get_cells u_chain2/clkbuf_*]
set_timing_derate -late -cell_delay 3.0 [get_cells u_chain2/clkbuf_*]
