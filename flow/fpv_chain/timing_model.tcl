# Chain partition timing view, one corner a session

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_chain/settings.tcl

read_memories $bank_master
read_db $build_dir/place.odb

# Drop the driving cells, which the model would count into every arc
set constraints [open $::env(SDC)]
set text [string map {"\\\n" " "} [read $constraints]]
close $constraints
file mkdir $build_dir/views
set model_sdc $build_dir/views/${design}_$cell_corner.sdc
set out [open $model_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $out $line
  }
}
close $out
read_sdc $model_sdc
source $platform_dir/setRC.tcl

estimate_parasitics -placement
write_timing_model -library_name ${design}_$cell_corner $build_dir/views/${design}_$cell_corner.lib
