# Mode constraints with a trial clock-path slew limit

source constraints/fpv_top.$::env(MODE).sdc
set_max_transition -clock_path 0.45 [all_clocks]
