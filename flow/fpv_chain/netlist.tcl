# Chain partition netlist with supply pins

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_chain/settings.tcl

read_memories $bank_master
read_db $build_dir/final.odb

# Write every cell with its supply pins, fillers included, for the chip's LVS
write_verilog -include_pwr_gnd $build_dir/final.pg.v
puts "wrote $build_dir/final.pg.v"
