# Shift clock with no room for setup

source constraints/fpv_top.shift.sdc
set_clock_uncertainty -setup 39.0 [get_clocks clk_core]
