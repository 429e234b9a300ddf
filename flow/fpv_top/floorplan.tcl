# Top level floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_top/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/scan.tcl

# Read the partition's abstract and view with the netlist
set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# Outline and rows
lassign $core_margin margin_bottom margin_top margin_left margin_right
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
source $flow_dir/common/tracks.tcl
set_routing_layers -signal $signal_layers
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Put the partitions in a row in chain order, all R0
set partitions [insts_of $partition_master]
lassign [master_size $partition_master] partition_width partition_height
lassign $partition_origin x y
foreach partition $partitions {
  place_block $partition $x $y R0 $partition_halo
  set x [expr {$x + $partition_width + $partition_gap}]
}

# Find the macros of the north row, west to east
set row_insts {}
set row_width [tcl::mathop::+ {*}$macro_gaps]
foreach entry $macro_row {
  lassign $entry master pattern
  set found [lsearch -all -inline -glob [insts_of $master] $pattern]
  if {[llength $found] != 1} {
    error "expected one $master named $pattern, found [llength $found]"
  }
  lappend row_insts [lindex $found 0] $master
  set row_width [expr {$row_width + [lindex [master_size $master] 0]}]
}

# End the row over the east edge of the last partition, so that the sign buffers lie over chain 3
# alone, with the macros' tops on the core's north edge and pins facing south
set east_partition [[ord::get_db_block] findInst [lindex $partitions end]]
set row_x1 [microns [[$east_partition getBBox] xMax]]
set row_x0 [expr {floor(($row_x1 - $row_width) / 0.48) * 0.48}]
set x $row_x0
foreach {inst master} $row_insts gap [concat $macro_gaps 0.0] {
  lassign [master_size $master] width height
  place_block $inst $x [expr {$core_y1 - $height}] R0 $macro_halo
  set x [expr {$x + $width + $gap}]
}
set row_x1 $x
puts "macro row from $row_x0 to $row_x1 um"

set block [ord::get_db_block]

# Fence the checker, APB and result units west of the row, beside the result log and the tables
# that they share. Below the macros a band stays free along the whole strip for the partitions'
# north pins and the buffers of long nets, and the registers that capture macro reads stay free to
# sit at the pins. A channel between the fence and the row leaves the fence's buses room to turn
# into the band. The fence may reach down into the band by fence_drop.
set band_y1 $core_y1
foreach {inst master} $row_insts {
  set band_y1 [expr {min($band_y1, [microns [[[$block findInst $inst] getBBox] yMin]] - $macro_halo)}]
}
set captures [macro_capture_registers $macro_masters]
if {[llength $west_units]} {
  set west_x1 [expr {[lindex [unit_block_span $west_units] 0] - $macro_halo - $fence_gap}]
  fence_units west_units $west_units [list $core_x0 [expr {$band_y1 - $fence_drop}] $west_x1 $core_y1] $captures
}

# Keep the read registers at the macros' pins
fence_macro_captures $macro_masters $capture_depth

# Hold the spine register midway between the sign queue pins of the first and last partitions,
# at the band's south edge, so that its legs to chain 0 and chain 3 are equal
set queue_xs {}
foreach partition [list [lindex $partitions 0] [lindex $partitions end]] {
  set xs {}
  foreach iterm [[$block findInst $partition] getITerms] {
    if {[$iterm isInputSignal] && [string match sq_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
  }
  lappend queue_xs [microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]]
}
set spine_x [expr {([lindex $queue_xs 0] + [lindex $queue_xs 1]) / 2.0}]
set spine_y0 [expr {[microns [[[$block findInst [lindex $partitions 0]] getBBox] yMax]] + $partition_halo}]
set spine [spine_registers $partition_master]
fence_cells spine_register $spine \
  [list [expr {$spine_x - $spine_width / 2.0}] $spine_y0 [expr {$spine_x + $spine_width / 2.0}] [expr {$spine_y0 + $spine_height}]]
puts "sign queue pins at [join $queue_xs { and }] um, spine register at $spine_x um"

# Keep the south margin nearly free for the port buffers and the clk_rx tree
set margin_y1 [expr {[lindex $partition_origin 1] - $partition_halo}]
create_blockage -region [list $core_x0 $core_y0 $core_x1 $margin_y1] -max_density $south_margin_density

# Cut the rows under blocks and their own halos. The pieces in the channels and side margins of
# the partitions' band stay, so that every row height of the core has a row, under hard blockages
# that keep them plain.
cut_rows
set partition_boxes {}
foreach partition $partitions {
  set box [[$block findInst $partition] getBBox]
  lappend partition_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}
set partition_boxes [lsort -real -index 0 $partition_boxes]
set row_band_y0 [expr {[lindex $partition_boxes 0 1] - $partition_halo}]
set row_band_y1 [expr {[lindex $partition_boxes 0 3] + $partition_halo}]
set channel_x0 $core_x0
foreach box $partition_boxes {
  create_blockage -region [list $channel_x0 $row_band_y0 [expr {[lindex $box 0] - $partition_halo}] $row_band_y1]
  set channel_x0 [expr {[lindex $box 2] + $partition_halo}]
}
create_blockage -region [list $channel_x0 $row_band_y0 $core_x1 $row_band_y1]

# Keep the gaps between the north macros plain as well, for the pins that come down them
set macro_boxes {}
foreach {inst master} $row_insts {
  set box [[$block findInst $inst] getBBox]
  lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}
set macro_boxes [lsort -real -index 0 $macro_boxes]
foreach west [lrange $macro_boxes 0 end-1] east [lrange $macro_boxes 1 end] {
  set gap_y0 [expr {min([lindex $west 1], [lindex $east 1]) - $macro_halo}]
  create_blockage -region [list [expr {[lindex $west 2] + $macro_halo}] $gap_y0 [expr {[lindex $east 0] - $macro_halo}] $core_y1]
}

# Put every pin but the two resets where Release 1.1 had them, since the chip connects to them
# there. The table follows the rules that placed them: sample pins under their partition, clk_rx
# midway between the partitions' clk_rx pins, clk_core at the strip's centre, the sign intake down
# the gap between the sign buffers, each partition's scan pins on the north edge over it, and the
# APB, result and test pins north-west of the macro row.
set placed [place_pin_table $flow_dir/fpv_top/pins.txt]

# Put each reset beside its clock, rst_rx_n on the south edge and rst_core_n at the strip's centre,
# which shortens their legs to the partitions' reset synchronizers
foreach {reset clock edge} $reset_pins {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set clock_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set_io_pin_constraint -pin_names $reset -region $edge:[expr {$clock_x - $reset_pin_reach}]-[expr {$clock_x + $reset_pin_reach}]
  incr placed
}
place_pins -hor_layers Metal3 -ver_layers $pin_layers
if {$placed != [llength [ports_except {}]]} {
  error "the pin table and the resets place $placed pins, the top has [llength [ports_except {}]]"
}

# Swap the registers for scan registers ahead of the grid
replace_scan_flops scan_en

save_stage floorplan
