# Top level timing ECO on the routed database

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_top/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/report.tcl

set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# Pad the sign intake's data registers by a further port_hold_margin. Flat timing counts the
# partitions' registers into the mean clock arrival that the sign inputs' budgets start from, and
# at the fast corner that mean lay up to 0.12 ns ahead of the top's own (runs top-t5 and top-t6).
# sts_valid reaches the same registers through their enables.
set_mode func
set port_clock_pins {}
foreach pin [get_fanout -from [get_ports {sts_data*}] -flat -endpoints_only] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend port_clock_pins [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
  }
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_hold_margin}] $port_clock_pins
puts "eco: [llength $port_clock_pins] registers behind the sign inputs get $port_hold_margin ns more hold"

# Time each scene on its corner's extraction of the routed wires
extract_routed eco_0
report_stage route extracted
report_correlation route

# Repair what the extracted wires miss, hold above all, route the changed nets again and extract
# once more. Diodes go beside the gates that input ports drive in the first round only, because
# the procedure would put a second one beside each gate in a later round.
set round 0
while {[timing_missed] && $round < $eco_rounds} {
  incr round
  puts "eco: repair round $round"
  remove_fillers
  global_route -start_incremental
  release_case_ports
  repair_design
  hold_case_ports
  repair_timing -setup -setup_margin $setup_margin
  allow_hold_cell $hold_cell
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
  bar_hold_cell $hold_cell
  if {$round == 1} {
    protect_port_inputs $partition_master $antenna_cell
  }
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
  extract_routed eco_$round
}
if {$round == 0} {
  puts "eco: the routed design meets timing and limits, nothing to repair"
}

report_stage eco extracted
report_correlation eco
save_stage eco
