# Top level functional ECO on the Release 1.1 routed database

source [file join [file dirname [info script]] .. flow common setup.tcl]
source $flow_dir/fpv_top/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/report.tcl

set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source [file join [file dirname [info script]] common.tcl]

# Start from the released routes
global_route -start_incremental

# Calibration set: reset at a clock edge. Each register keeps its cell, its reset pin goes to a new
# tie cell, and its next state is ANDed with the reset net that drove that pin, which is the
# synchronized core reset.
set registers {}
foreach bit {0 1 2 3 4 5} {
  lappend registers u_angle_checker.round_cal_sel\[$bit\]\$_DFFE_PP0P_
}
set tie [eco_add_cell eco_cal_sel_tie sg13g2_tiehi {} L_HI]
foreach register $registers {
  set bit [regsub {.*\[([0-9])\].*} $register {\1}]
  set reset [eco_pin_net $register RESET_B]
  set next [eco_pin_net $register D]
  set held [eco_add_cell eco_cal_sel_reset_$bit sg13g2_and2_1 [list A $next B $reset] X]
  eco_reconnect $register D $held
  eco_reconnect $register RESET_B $tie
}

# Place, check fanout, route, repair the ECO's own nets and time
eco_place $eco_cells
eco_check_fanout $clock_fanout
eco_route $build_dir/eco_drc.rpt
extract_routed
eco_repair $eco_hold_margin $hold_cell $build_dir/eco_drc.rpt
eco_report_paths
report_stage eco extracted
puts "eco: cells added $eco_cells"
puts "eco: nets touched [llength $eco_touched]: $eco_touched"
save_stage eco
