# Top level hand-off files

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/fpv_top/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/report.tcl

set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl

# Write the database and DEF ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Count the router's violations and the antenna faults left
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
check_antennas -report_file $build_dir/final_antenna.rpt

# Write one SPEF for each corner. The platform's extraction rules hold a single model, so the
# files share one extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach name {slow typ fast} {
  write_spef $build_dir/final.$name.spef
}
read_spef $build_dir/final.slow.spef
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
