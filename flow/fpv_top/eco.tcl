# Top level timing ECO on the routed database

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_top/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl

set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# Time the extracted wires
extract_routed
report_stage route extracted

# Repair what the extracted wires miss, hold above all, then route the changed nets again. The
# scan enable tree's nets run up to 1.9 mm, and sign-off read up to 2.96 ns of slew on them where
# this extraction gives 0.47 ns, so the tree gets larger buffers and, with every other net held,
# a repeater at least every max_wire_length.
set small_drivers [scan_enable_drivers_below $scan_enable_tree_buffer]
set enable_nets [scan_enable_nets]
if {[timing_missed] || [llength $small_drivers]} {
  remove_fillers
  global_route -start_incremental
  extract_routed
  resize_to $small_drivers $scan_enable_tree_buffer
  set held {}
  foreach net [get_nets *] {
    if {![dict exists $enable_nets [get_full_name $net]]} {
      lappend held $net
    }
  }
  set_dont_touch $held
  repair_design -max_wire_length $max_wire_length
  unset_dont_touch $held
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  allow_hold_cell $hold_cell
  repair_timing -hold -hold_margin $eco_hold_margin
  bar_hold_cell $hold_cell
  protect_port_inputs $partition_master $antenna_cell
  global_connect
  fence_added_cells
  detailed_placement
  check_placement
  global_route -end_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
  filler_placement [fill_cells $kit_dir/fill_cells.txt]
  global_connect
  check_antennas -report_file $build_dir/eco_antenna.rpt
  extract_routed
} else {
  puts "eco: the routed design meets timing and limits, nothing to repair"
}

report_stage eco extracted
save_stage eco
