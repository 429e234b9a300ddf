# Top level netlist with supply pins

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_top/settings.tcl

set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master
read_db $build_dir/final.odb

# Write every cell with its supply pins, fillers and partitions included, for the chip's LVS
write_verilog -include_pwr_gnd $build_dir/final.pg.v
puts "wrote $build_dir/final.pg.v"
