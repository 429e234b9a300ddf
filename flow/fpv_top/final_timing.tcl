# Top level timing on the extracted corners

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_top/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/report.tcl

set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl

# Time each scene on its corner's extraction
foreach scene $scenes {
  set corner [lindex [split $scene _] end]
  read_spef -corner $scene $build_dir/final.$corner.spef
}
report_stage final extracted

# Report how far the core clock spreads over the registers of the whole block
foreach corner $corners {
  set latency_file $::env(PARTITION_BUILD)/views/${partition_master}_[dict get $cell_corners $corner].latency
  foreach clock {clk_core clk_rx} {
    set spread [report_block_clock $clock $corner $partition_master $latency_file]
    if {$spread > $block_clock_spread} {
      puts "clock: $clock at $corner spreads over more than the $block_clock_spread ns allowed"
    }
  }
}
