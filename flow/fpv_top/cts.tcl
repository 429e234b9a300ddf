# Top level clock trees

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_top/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/report.tcl

set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master
read_db $build_dir/place.odb
read_constraints
source $platform_dir/setRC.tcl

# Take the memories off clk_core, so that the tree does not balance them with the registers
set macro_clocks [detach_macro_clocks $macro_masters A_CLK]

# Build the clk_rx tree in the south margin from the port, which lies midway between the
# partitions' clk_rx pins, so that the four branches match in length and buffers
set receive_sinks [partition_clock_sinks clk_rx $partition_master]
set receive_port [[ord::get_db_block] findBTerm clk_rx]
set port_box [$receive_port getBBox]
line_tree [$receive_port getNet] [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] $receive_sinks \
  $margin_tree_y $margin_tree_buffer clk_rx_tree
set_dont_touch [get_cells clk_rx_tree*]

# Route the margin tree wide, which lowers its latency and so the hold delay that the samples need
create_ndr -name margin_tree -width $margin_tree_width -spacing $margin_tree_spacing
foreach net [get_nets {clk_rx clk_rx_tree*}] {
  assign_ndr -ndr margin_tree -net [get_full_name $net]
}

# Aim the tree at the cells' own clock slew. Left to the SDC's clock-path limit, the builder
# widened its leaves to 185 ps, and the core clock's skew across the hierarchy rose from 0.32 to
# 0.79 ns at the slow corner.
configure_cts_characterization -max_slew $clock_tree_slew

# Build the clk_core and clk_apb trees of buffers from drive 2 up. The partitions' clock pins are
# sinks whose insertion delay comes from their timing views, so the top's registers are balanced
# against the partitions'.
clock_tree_synthesis -clk_nets {clk_core clk_apb} -buf_list [clock_buffers $kit_dir/clock_cells.txt] \
  -sink_clustering_size $clock_fanout -max_skew $clock_max_skew
buffer_clock_root clk_apb sg13g2_buf_16 $clock_fanout
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the memories from a tap ahead of their read registers
hang_macro_clocks $macro_clocks $macro_clock_lead $macro_tap_radius [expr {$clock_fanout - 1}] \
  $macro_clock_driver $macro_clock_reach
estimate_parasitics -placement
report_macro_clocks $macro_clocks

# Count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_constraints

# Repair setup at both corners. Hold waits for the extracted wires of the ECO stage: estimates
# price the wide margin tree as a plain one and would pad every sample for 0.2 ns of clk_rx
# latency that is not there.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
fence_added_cells
detailed_placement
check_placement

report_clock_skew
report_macro_clocks $macro_clocks
foreach corner $corners {
  set latency_file $::env(PARTITION_BUILD)/views/${partition_master}_[dict get $cell_corners $corner].latency
  foreach clock {clk_core clk_rx} {
    set spread [report_block_clock $clock $corner $partition_master $latency_file]
    if {$spread > $block_clock_spread} {
      puts "clock: $clock at $corner spreads over more than the $block_clock_spread ns allowed"
    }
  }
}
report_stage cts
save_stage cts
