# Top level placement

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_top/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/report.tcl

set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master
read_db $build_dir/grid.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Place once to find where the scan registers lie
global_placement -density $place_density

# Add the spare groups, fixed on their grids, so that their registers join the chains
place_spare_cells $spare_grids $spare_free_regions $build_dir/spare_cells.txt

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

# Count the nets that must pass the west edge of the sign buffers from a pin in the band below
# them, against the horizontal Metal3 and Metal5 tracks of that band
set block [ord::get_db_block]
set buffer_x0 1e12
set buffer_y0 1e12
foreach name [insts_of [lindex [lsearch -inline -index 1 $macro_row *buf0*] 0]] {
  set box [[$block findInst $name] getBBox]
  set buffer_x0 [expr {min($buffer_x0, [$box xMin])}]
  set buffer_y0 [expr {min($buffer_y0, [$box yMin])}]
}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set west 0
  set east_below 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {[$box xMax] < $buffer_x0} {
      set west 1
    } elseif {[$box yMax] < $buffer_y0} {
      set east_below 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMax] < $buffer_x0} {
      set west 1
    } elseif {[$box yMax] < $buffer_y0} {
      set east_below 1
    }
  }
  incr crossing [expr {$west && $east_below}]
}
set band [expr {[microns $buffer_y0] - $macro_halo - [lindex $partition_origin 1] - [lindex [master_size $partition_master] 1] - $partition_halo}]
puts "sign buffers: $crossing nets pass their west edge at x = [microns $buffer_x0] um from pins below them;\
  the band of $band um has [expr {2 * int($band / 0.42)}] Metal3 and Metal5 tracks"

report_stage place

# Report the placed slack of each leg of the sign path: bit select to spine, spine to each
# partition's queue, and each queue level back to its register
proc leg_slack {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max]
  if {![llength $paths]} {
    error "no path from $from to $to"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
puts "sign path: bit select to spine [leg_slack [get_cells u_streamer.s3_*] [get_cells u_streamer.sq_*]] ns"
foreach partition [insts_of $partition_master] {
  set index [regsub -all {[^0-9]} $partition ""]
  puts "sign path: spine to $partition [leg_slack [get_cells u_streamer.sq_*] [get_pins $partition/sq_*]] ns,\
    queue level [leg_slack [get_pins $partition/sq_level*] [get_cells u_streamer.level$index*]] ns"
}

save_stage place
