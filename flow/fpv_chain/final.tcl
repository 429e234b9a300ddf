# Chain partition hand-off files

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_chain/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/report.tcl

read_memories $bank_master
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl

# Write the database and DEF ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Count the router's violations and the antenna faults left
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
check_antennas -report_file $build_dir/final_antenna.rpt
