# Clock-path slew limit under the tree's slew

source constraints/fpv_top.func.sdc
set_max_transition -clock_path 0.1 [get_clocks clk_core]
