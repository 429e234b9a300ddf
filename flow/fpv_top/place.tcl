# Top level placement

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_top/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl

set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master
read_db $build_dir/grid.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Place once to find where the scan registers lie
global_placement -density $place_density

# Stitch the chains by location and buffer the scan enable
stitch_scan_chains $scan_chains $scan_chain_limit $scan_band $build_dir/scan_chains.txt
buffer_scan_enable scan_en $scan_enable_fanout $scan_band
set_dont_touch [get_cells {scan_enable_buffer_* scan_out_buffer_*}]

# Buffer the signal ports. test_mode and the scan inputs are held by case analysis, which
# buffer_ports passes over, so they get theirs one by one.
buffer_ports
insert_buffer -buffer_cell $port_buffer -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered
foreach port [get_ports scan_in*] {
  set bit [regsub -all {[^0-9]} [get_name $port] ""]
  insert_buffer -buffer_cell $port_buffer -net [get_name $port] -buffer_name scan_in_buffer_$bit \
    -net_name scan_in_buffered_$bit
}

# Place again for timing at the real clock
global_placement -timing_driven -skip_initial_place -density $place_density

# Free the south margin for legalizing: placement kept it nearly empty, and the port buffers
# and the clk_rx tree go there
remove_partial_blockages

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
fence_added_cells
detailed_placement
improve_placement
check_placement

report_stage place
save_stage place
