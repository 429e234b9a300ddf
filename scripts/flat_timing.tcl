# Flat timing across the hierarchy

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set build [setting BUILD $root/build]
set corner [setting CORNER slow]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set top_netlist [setting TOP_NETLIST $build/fpv_top/final.v]
set chain_netlist [setting CHAIN_NETLIST $build/fpv_chain/final.v]
set top_spef [setting TOP_SPEF $build/fpv_top/final.$corner.spef]
set chain_spef [setting CHAIN_SPEF $build/fpv_chain/final.$corner.spef]
set out_dir [setting FLAT_OUT $build/flat_timing]
set skew_limit 0.8
file mkdir $out_dir
set failures {}

# Read the cells and memories of the corner
puts "flat timing: $corner corner"
read_liberty [setting KIT_DIR $build/kit]/sg13g2_stdcell_$cell_corner.lib
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_corner.lib
}

# Link the top with the partition's own netlist under each instance
puts "flat timing: reading $top_netlist and $chain_netlist"
read_verilog $chain_netlist
read_verilog $top_netlist
link_design fpv_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == fpv_chain" *] {get_full_name $cell}]]
puts "flat timing: partitions $partitions"
if {[llength $partitions] != 4} {
  lappend failures "found [llength $partitions] partition instances, not 4"
}

# Read each partition's parasitics under its instance, then the top's. Without SPEF (before
# routing) wires are ideal, which the report says.
set parasitics extracted
foreach instance $partitions {
  if {$chain_spef eq "none"} {
    set parasitics none
    break
  }
  puts "flat timing: reading $chain_spef under $instance"
  read_spef -path $instance $chain_spef
}
if {$top_spef eq "none"} {
  set parasitics none
} else {
  puts "flat timing: reading $top_spef"
  read_spef $top_spef
}
if {$parasitics ne "none"} {
  report_parasitic_annotation
}

# Propagate the built trees; a placed design has none yet, and its clocks stay ideal
set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
read_sdc $root/constraints/fpv_top.func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Apply the partition's own crossing exceptions, which name only clocks and so hold in every
# instance. Its port exceptions stay out, because the top's bound the same paths from its ports.
set chain_sdc [open $root/constraints/fpv_chain.func.sdc]
foreach line [split [read $chain_sdc] "\n"] {
  if {[regexp {^\s*set_(max_delay|false_path)\s.*-from \[get_clocks [^]]+\] -to \[get_clocks [^]]+\]\s*$} $line]} {
    puts "flat timing: partition exception: [string trim $line]"
    eval $line
  }
}
close $chain_sdc

# Setup and hold over the whole block
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set report $out_dir/flat_timing_$corner.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "flat timing: setup WNS [format %.3f $setup_wns] ns, TNS [format %.3f $setup_tns] ns"
puts "flat timing: hold WNS [format %.3f $hold_wns] ns, TNS [format %.3f $hold_tns] ns"
if {$setup_wns < 0.0} {
  lappend failures "setup slack [format %.3f $setup_wns] ns"
}
if {$hold_wns < 0.0} {
  lappend failures "hold slack [format %.3f $hold_wns] ns"
}

# Take the core clock's arrival at every register of the top and the partitions, midway
# between its early and late arrival as sign-off does, so that the derates count once in the
# slack and not again in the skew. Memories are left out because their clock tap runs early by
# design, and clock gates are no registers.
set earliest ""
set latest ""
set early_bound ""
set late_bound ""
set count 0
set by_level {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [string match RM_IHPSG13_* $master] || [string match *lgcp* $master]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    lappend failures "no core-clock arrival at [get_full_name $pin]"
    continue
  }
  set late_time [sta::time_sta_ui [$late arrival]]
  set early_time [sta::time_sta_ui [$early arrival]]
  set middle [expr {($late_time + $early_time) / 2.0}]
  if {$latest eq "" || $middle > [lindex $latest 0]} {
    set latest [list $middle [get_full_name $pin]]
  }
  if {$earliest eq "" || $middle < [lindex $earliest 0]} {
    set earliest [list $middle [get_full_name $pin]]
  }
  if {$late_bound eq "" || $late_time > $late_bound} {
    set late_bound $late_time
  }
  if {$early_bound eq "" || $early_time < $early_bound} {
    set early_bound $early_time
  }
  set level [expr {[regexp {^(u_chain\d)/} [get_full_name $pin] -> name] ? $name : "top"}]
  if {![dict exists $by_level $level]} {
    dict set by_level $level [list 0 $middle $middle]
  }
  lassign [dict get $by_level $level] number low high
  dict set by_level $level [list [incr number] [expr {min($low, $middle)}] [expr {max($high, $middle)}]]
  incr count
}
if {$count == 0} {
  lappend failures "no core-clock register found"
  set skew 0.0
} else {
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set spread [expr {$late_bound - $early_bound}]
  puts "flat timing: $count core registers"
  dict for {level figures} $by_level {
    lassign $figures number low high
    puts "flat timing: $level, $number registers, core clock from [format %.3f $low] to [format %.3f $high] ns"
  }
  puts "flat timing: latest core clock [format %.3f [lindex $latest 0]] ns at [lindex $latest 1]"
  puts "flat timing: earliest core clock [format %.3f [lindex $earliest 0]] ns at [lindex $earliest 1]"
  puts "flat timing: core-clock skew [format %.3f $skew] ns, limit $skew_limit ns\
    ([format %.3f $spread] ns from the earliest early to the latest late arrival)"
  if {$skew > $skew_limit} {
    lappend failures "core-clock skew [format %.3f $skew] ns over $skew_limit ns"
  }
}

# Write the figures for the target check
set figures [open $out_dir/flat_timing_$corner.txt w]
puts $figures "corner $corner"
puts $figures "parasitics $parasitics"
puts $figures "clock_tree_built $::clock_tree_built"
puts $figures "setup_wns_ns [format %.3f $setup_wns]"
puts $figures "setup_tns_ns [format %.3f $setup_tns]"
puts $figures "hold_wns_ns [format %.3f $hold_wns]"
puts $figures "hold_tns_ns [format %.3f $hold_tns]"
puts $figures "core_clock_registers $count"
if {$count > 0} {
  puts $figures "core_clock_latest_ns [format %.3f [lindex $latest 0]]"
  puts $figures "core_clock_latest_pin [lindex $latest 1]"
  puts $figures "core_clock_earliest_ns [format %.3f [lindex $earliest 0]]"
  puts $figures "core_clock_earliest_pin [lindex $earliest 1]"
  puts $figures "core_clock_skew_ns [format %.3f $skew]"
  puts $figures "core_clock_spread_with_derates_ns [format %.3f $spread]"
}
close $figures
puts "flat timing: figures in $out_dir/flat_timing_$corner.txt, paths in $report"

if {[llength $failures]} {
  puts "FLAT TIMING FAIL: [join $failures {; }]"
  exit 1
}
puts "FLAT TIMING PASS"
