# Chain partition clock trees

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_chain/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/report.tcl

read_memories $bank_master
read_db $build_dir/place.odb
read_constraints
source $platform_dir/setRC.tcl

# Take the banks off clk_core, so that the tree does not balance them with the registers
set bank_clocks [detach_macro_clocks $bank_master A_CLK]

# Aim the tree at the cells' own clock slew. Left to the SDC's clock-path limit, the builder
# widened its leaves to 185 ps, and the core clock's skew across the hierarchy rose from 0.32 to
# 0.79 ns at the slow corner.
configure_cts_characterization -max_slew $clock_tree_slew

# Build the clk_core and clk_rx trees of buffers from drive 2 up
clock_tree_synthesis -buf_list [clock_buffers $kit_dir/clock_cells.txt] -sink_clustering_size $clock_fanout \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the banks from a tap ahead of their read registers, which pays for the read and the input hold
hang_macro_clocks $bank_clocks $macro_clock_lead $macro_tap_radius [expr {$clock_fanout - 1}] \
  $macro_clock_driver $macro_clock_reach
estimate_parasitics -placement
report_macro_clocks $bank_clocks

# Count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_constraints

# Repair setup at both corners, then hold with the delay cell and buffers
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
allow_hold_cell $hold_cell
repair_timing -hold -hold_margin $hold_margin
bar_hold_cell $hold_cell
detailed_placement
check_placement

report_clock_skew
report_macro_clocks $bank_clocks
report_stage cts
save_stage cts
