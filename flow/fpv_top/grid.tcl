# Top level power grid

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_top/settings.tcl
source $flow_dir/common/floorplan.tcl

set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master
read_db $build_dir/floorplan.odb

# Join cell, memory and partition supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and upright TopMetal1 straps in the top's own area
define_pdn_grid -name core -voltage_domains CORE -pins $horizontal_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $vertical_layer -width $vertical_width -pitch $vertical_pitch -offset $vertical_offset
add_pdn_connect -grid core -layers [list Metal1 $vertical_layer]

# Put one TopMetal1 pair down every channel and side margin, which joins the south margin to the north
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set edges [list $core_x0]
foreach partition [insts_of $partition_master] {
  set box [[[ord::get_db_block] findInst $partition] getBBox]
  lappend edges [microns [$box xMin]] [microns [$box xMax]]
}
lappend edges $core_x1
set pair_width [expr {2 * $channel_strap_width + $channel_strap_spacing}]
foreach {west east} $edges {
  set offset [expr {($west + $east - $pair_width) / 2.0 - $core_x0}]
  add_pdn_stripe -grid core -layer $vertical_layer -width $channel_strap_width -spacing $channel_strap_spacing \
    -pitch [expr {$core_x1 - $core_x0}] -offset $offset -number_of_straps 1
}

# Lay TopMetal2 pairs east to west, so that they cross every partition's TopMetal1 straps whatever
# their offset; the pitch puts one pair in the south margin and one in the band. The lines are
# 4 um wide, under the 5 um above which TM2.bR asks 5 um of spacing.
add_pdn_stripe -grid core -layer $horizontal_layer -width $horizontal_width -spacing $horizontal_spacing \
  -pitch $horizontal_pitch -offset $horizontal_offset
add_pdn_connect -grid core -layers [list $vertical_layer $horizontal_layer]

# Join each partition's TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_boundary -halo 0
add_pdn_connect -grid partitions -layers [list $vertical_layer $horizontal_layer]

# Cross the memories' upright Metal4 supply pins with Metal5 straps under the TopMetal1 straps
define_pdn_grid -name memories -macro -cells $macro_masters -grid_over_boundary -halo 0
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers [list Metal5 $vertical_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
