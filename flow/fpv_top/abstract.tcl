# Top level abstract

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_top/settings.tcl

set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master
read_db $build_dir/final.odb

# Block every used layer over the outline, keeping pins and the TopMetal2 supply straps
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
