# Chain partition placement

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_chain/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/report.tcl

read_memories $bank_master
read_db $build_dir/grid.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Synthesis chose its buffers before the cells had places. Take out those inside the partition, so
# that placement and the repairs below buffer each net by where its cells lie. A buffer on a
# port's net stays, since taking it out could join two ports on one net.
set synthesis_buffers {}
foreach buffer [get_cells -quiet -filter "is_buffer"] {
  set on_port 0
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $buffer]] {
    if {[llength [get_ports -quiet -of_objects $net]]} {
      set on_port 1
    }
  }
  if {!$on_port} {
    lappend synthesis_buffers $buffer
  }
}
puts "place: removing [llength $synthesis_buffers] buffers of synthesis"
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}

# Place once to find where the scan registers lie
global_placement -density $place_density

# Add the spare groups, fixed on their grid, so that their registers join the chains
place_spare_cells $spare_grids $spare_free_regions $build_dir/spare_cells.txt

# Stitch the chains by location and buffer the scan enable
stitch_scan_chains $scan_chains $scan_chain_limit $scan_band $build_dir/scan_chains.txt
buffer_scan_enable scan_en $scan_enable_fanout $scan_band
set_dont_touch [get_cells {scan_enable_buffer_* scan_out_buffer_*}]

# Buffer the signal ports; test_mode is held by case analysis, which buffer_ports passes over
buffer_ports
insert_buffer -buffer_cell $port_buffer -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

# Place again for timing at the real clock
global_placement -timing_driven -skip_initial_place -density $place_density

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
fence_added_cells
detailed_placement
improve_placement
check_placement

report_stage place
save_stage place
