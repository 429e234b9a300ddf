# Chain partition timing view, one corner and one mode a session

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_chain/settings.tcl
source $flow_dir/common/clock.tcl

set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
read_memories $bank_master
read_db $build_dir/$stage.odb

# Take the mode's constraints
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set view [dict get [list func ${design}_$cell_corner shift ${design}_shift_$cell_corner] $mode]
set mode_sdc [dict get [list func $::env(SDC) shift $::env(SHIFT_SDC)] $mode]

# Drop the driving cells, which the model would count into every arc
set constraints [open $mode_sdc]
set text [string map {"\\\n" " "} [read $constraints]]
close $constraints
file mkdir $build_dir/views/written
set model_sdc $build_dir/views/written/$view.sdc
set out [open $model_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $out $line
  }
}

# Keep the reset pins out of the model
# Every reset reaches only synchronizers, so a reset pin follows no clock. The committed
# constraints bound its assertion by a maximum delay instead, which a model cannot carry. The
# integration notes give the chip that bound.
puts $out "set_false_path -from \[get_ports rst_*\]"
close $out

# Time the built trees on the extracted wires, so that the model carries the partition's clock
# insertion delay and the port budgets count from the mean arrival as sign-off finds it
source $platform_dir/setRC.tcl
read_spef $build_dir/$stage.$corner.spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Record the spread of register clock arrivals behind each clock pin, for the top's skew report
set out [open $build_dir/views/$view.latency w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [register_clock_arrivals $name $corner]
  puts $out "$name [format %.4f [tcl::mathfunc::min {*}[lindex $arrivals 0]]] [format %.4f [tcl::mathfunc::max {*}[lindex $arrivals 1]]]"
}
close $out

# Write the model, then index its output tables by the load outside the block and give its
# pulse widths the reconvergence credit
set written $build_dir/views/written/$view.lib
write_timing_model -library_name $view $written
source $flow_dir/common/model_loads.tcl
rewrite_model $written $build_dir/views/$view.lib [pulse_width_credits]
