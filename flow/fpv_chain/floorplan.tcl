# Chain partition floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_chain/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/scan.tcl

# Read the netlist
read_memories $bank_master
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# Outline and rows
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $flow_dir/common/tracks.tcl
set_routing_layers -signal $signal_layers
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Find the CIR banks
set banks [insts_of $bank_master]
if {[llength $banks] != 2} {
  error "expected two CIR banks of $bank_master, found [llength $banks]"
}
lassign [master_size $bank_master] bank_width bank_height

# Put the second bank along the north edge, pins facing south
place_block [lindex $banks 1] $core_x0 [expr {$core_y1 - $bank_height}] R0 $macro_halo

# Put the first bank on the west part of the south edge, mirrored so that its pins face north
place_block [lindex $banks 0] $core_x0 $core_y0 MX $macro_halo

# Cut the rows under the banks and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the read registers at the banks' pins
fence_macro_captures $bank_master $capture_depth

# Put the pins where Release 1.1 had them, since the top and the chip connect to them there. The
# table follows the rule that placed them: sample pins on the south edge east of the south bank,
# all others on the north edge east of the north bank.
set south [ports_matching $south_pins]
set north [ports_except $south_pins]
set placed [place_pin_table $flow_dir/fpv_chain/pins.txt]
if {$placed != [llength $south] + [llength $north]} {
  error "the pin table holds $placed pins, the partition has [expr {[llength $south] + [llength $north]}]"
}
puts "pins: [llength $south] south, [llength $north] north"

# Swap the registers for scan registers ahead of the grid
replace_scan_flops scan_en

save_stage floorplan
