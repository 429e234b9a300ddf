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
set captures [macro_capture_registers]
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

# Put sample pins under their partition
set index 0
foreach partition $partitions {
  set inst [$block findInst $partition]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match rx_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [microns [$box xMin]] [microns [$box xMax]]
    }
  }
  set_io_pin_constraint -pin_names [ports_matching [list rx${index}_*]] \
    -region bottom:[tcl::mathfunc::min {*}$xs]-[tcl::mathfunc::max {*}$xs]
  incr index
}

# Put clk_rx midway between the partitions' clk_rx pins, where the margin tree's root balances them
set xs {}
foreach partition $partitions {
  set box [[[$block findInst $partition] findITerm clk_rx] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
}
set receive_x [microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
set_io_pin_constraint -pin_names [ports_matching {clk_rx}] -region bottom:[expr {$receive_x - 5}]-[expr {$receive_x + 5}]

# Bring the core clock in at the strip's centre
set centre_x [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [ports_matching $centre_pins] -region top:[expr {$centre_x - 5}]-[expr {$centre_x + 5}]

# Bring the sign intake and the resets that reach every partition down the gap between the sign
# buffers
set gap_patterns $centre_pins
set used_gaps {}
foreach entry $gap_pins {
  lassign $entry patterns west_pattern east_pattern
  set west [$block findInst [lsearch -inline -glob $row_insts $west_pattern]]
  set east [$block findInst [lsearch -inline -glob $row_insts $east_pattern]]
  set gap_x0 [microns [[$west getBBox] xMax]]
  set gap_x1 [microns [[$east getBBox] xMin]]
  set_io_pin_constraint -pin_names [ports_matching $patterns] -region top:$gap_x0-$gap_x1
  set gap_patterns [concat $gap_patterns $patterns]
  lappend used_gaps $gap_x0
}

# Put each partition's scan pins on the north edge over it, where the macro row leaves room: west
# or east of the row, or in a gap between macros that no other pins use
set west_span [list $pin_margin [expr {$row_x0 - $pin_margin}]]
set east_span [list [expr {$row_x1 + $pin_margin}] [expr {$die_width - $pin_margin}]]
set spans [list $west_span $east_span]
foreach west [lrange $macro_boxes 0 end-1] east [lrange $macro_boxes 1 end] {
  if {[lindex $west 2] ni $used_gaps} {
    lappend spans [list [lindex $west 2] [lindex $east 0]]
  }
}
set index 0
set scan_pins {}
foreach partition $partitions {
  set box [[$block findInst $partition] getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set best {}
  set best_overlap -1e9
  foreach span $spans {
    lassign $span s0 s1
    set overlap [expr {min($x1, $s1) - max($x0, $s0)}]
    if {$overlap > $best_overlap} {
      set best_overlap $overlap
      set best [list [expr {max($x0, $s0)}] [expr {min($x1, $s1)}]]
    }
  }
  set bits [lmap bit {0 1 2 3 4 5} {expr {6 * $index + $bit}}]
  set names [concat [lmap bit $bits {string cat "scan_in\[" $bit "\]"}] [lmap bit $bits {string cat "scan_out\[" $bit "\]"}]]
  set_io_pin_constraint -pin_names $names -region top:[join $best -]
  foreach name $names {
    lappend scan_pins [string map {[ \\[ ] \\]} $name]
  }
  incr index
}

# Put the APB, result and test pins north-west of the row, over the units that they serve
set_io_pin_constraint -pin_names [ports_except [concat $south_pins $gap_patterns $scan_pins]] \
  -region top:[join $west_span -]
place_pins -hor_layers Metal3 -ver_layers $pin_layers

# Swap the registers for scan registers ahead of the grid
replace_scan_flops scan_en

save_stage floorplan
