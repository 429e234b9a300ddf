# Top level timing view, one corner and one mode a session

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_top/settings.tcl

# Take the mode's constraints and the partition's view of that mode
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set view [dict get [list func ${design}_$cell_corner shift ${design}_shift_$cell_corner] $mode]
set mode_sdc [dict get [list func $::env(SDC) shift $::env(SHIFT_SDC)] $mode]

set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master $mode
read_db $build_dir/final.odb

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

# Read the corner's extracted wires ahead of the constraints, as sign-off does, so that the port
# budgets take their reference registers from the built trees as laid out
source $platform_dir/setRC.tcl
read_spef $build_dir/final.$corner.spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Write the model, then index its output tables by the load outside the block and give its
# pulse widths the reconvergence credit
set written $build_dir/views/written/$view.lib
write_timing_model -library_name $view $written
source $flow_dir/common/model_loads.tcl
rewrite_model $written $build_dir/views/$view.lib [pulse_width_credits]
