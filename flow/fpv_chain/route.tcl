# Chain partition routing

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_chain/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/report.tcl

read_memories $bank_master
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl

# Route globally to price the wires for the repairs. These routes are replaced below, so a track
# over the adjusted capacity here (seen at the CORDIC by the west edge and in a column of the
# correlator) is only reported. The route that detailed routing follows must have no overflow.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose

# Repair timing on the global routes at both corners, hold with the delay cell and buffers
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
allow_hold_cell $hold_cell
repair_timing -hold -hold_margin $hold_margin
bar_hold_cell $hold_cell
global_connect
detailed_placement
check_placement
global_route -end_incremental

# Route the repaired design globally once more from the start, which spreads what the incremental
# routes of the repairs leave crowded
file delete $build_dir/congestion.rpt
clear_congestion_markers
global_route -congestion_iterations $congestion_iterations -congestion_report_file $build_dir/congestion.rpt -verbose
require_no_overflow $build_dir/congestion.rpt $tolerated_overflow_edges

# Put diodes on the inputs of long nets, on the routes that detailed routing follows
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_placement
report_stage groute global_routing
save_stage groute
require_slack $route_slack_floor

# Route in detail, fill the rows and join the new cells to the supplies
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
filler_placement [fill_cells $kit_dir/fill_cells.txt]
global_connect
check_placement
check_antennas -report_file $build_dir/route_antenna.rpt

save_stage route
