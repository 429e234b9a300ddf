# Chain partition timing on the extracted corners

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_chain/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/report.tcl

read_memories $bank_master
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl

# Time each scene on its corner's extraction
foreach scene $scenes {
  set corner [lindex [split $scene _] end]
  read_spef -corner $scene $build_dir/final.$corner.spef
}
report_stage final extracted
