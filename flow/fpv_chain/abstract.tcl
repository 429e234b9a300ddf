# Chain partition abstract

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_chain/settings.tcl

set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
read_memories $bank_master
read_db $build_dir/$stage.odb

# Block every used layer over the outline, keeping pins and the TopMetal1 supply straps
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
