# Flat timing across the hierarchy

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set started [clock milliseconds]
set root [file normalize [file join [file dirname [info script]] ..]]
set build [setting BUILD $root/build]
set corner [setting CORNER slow]
set mode [setting MODE func]
set out_dir [setting FLAT_OUT $build/flat_timing]
set session ${mode}_$corner
set skew_limit 0.8
set failures {}
file mkdir $out_dir
puts "flat timing: $mode mode, $corner corner"

# Name the inputs of the session
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  puts "FLAT TIMING FAIL: no corner $corner, only [dict keys $cell_corners]"
  exit 1
}
set cell_library [setting KIT_DIR $build/kit]/sg13g2_stdcell_[dict get $cell_corners $corner].lib
set memory_libraries {}
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  lappend memory_libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_[dict get $memory_corners $corner].lib
}
set top_netlist [setting TOP_NETLIST $build/fpv_top/final.v]
set chain_netlist [setting CHAIN_NETLIST $build/fpv_chain/final.v]
set top_spef [setting TOP_SPEF $build/fpv_top/final.$corner.spef]
set chain_spef [setting CHAIN_SPEF $build/fpv_chain/final.$corner.spef]
set sdc [setting FLAT_SDC $root/constraints/fpv_top.$mode.sdc]

# Stop at once on a missing input
set inputs [list $cell_library {*}$memory_libraries $chain_netlist $top_netlist $chain_spef $top_spef $sdc]
set missing [lmap file $inputs {
  if {[file isfile $file] && [file readable $file]} continue
  set file
}]
if {[llength $missing]} {
  puts "FLAT TIMING FAIL: missing input [join $missing {, }]"
  exit 1
}

# Read the cells and memories of the corner
read_liberty $cell_library
foreach library $memory_libraries {
  read_liberty $library
}

# Link the top with the partition's netlist under each instance
puts "flat timing: reading $chain_netlist and $top_netlist"
read_verilog $chain_netlist
read_verilog $top_netlist
link_design fpv_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == fpv_chain" *] {get_full_name $cell}]]
puts "flat timing: partitions $partitions"
if {$partitions ne {u_chain0 u_chain1 u_chain2 u_chain3}} {
  lappend failures "partition instances are \"$partitions\", not u_chain0 to u_chain3"
}

# Read each partition's parasitics under its instance, then the top's
foreach instance $partitions {
  puts "flat timing: reading $chain_spef under $instance"
  read_spef -path $instance $chain_spef
}
puts "flat timing: reading $top_spef"
read_spef $top_spef

# Count the drivers whose nets lack parasitics. A net that crosses a partition pin is partly
# unannotated when the timer does not join the two levels' networks, and its wire is then lost.
set annotation_file $out_dir/flat_timing_$session.annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [read [set channel [open $annotation_file]]]
close $channel
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {

  # Leave out outputs without a net, such as those of unused spare cells, which have nothing to annotate
  regexp {unannotated drivers\.(.*?)Found} $annotation -> list_text
  set listed [regexp -all -line -inline {^ (\S+)$} $list_text]
  set open_outputs 0
  foreach {line pin} $listed {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {![llength $net] || $net eq "NULL"} {
      incr open_outputs
    }
  }
  if {[llength $listed] / 2 != $unannotated} {
    lappend failures "listed [expr {[llength $listed] / 2}] unannotated drivers of $unannotated in $annotation_file"
  }
  set unannotated [expr {$unannotated - $open_outputs}]
  puts "flat timing: $unannotated drivers unannotated, $partial partly unannotated, $open_outputs open outputs without a net"
  if {$unannotated > 0 || $partial > 0} {
    lappend failures "$unannotated drivers unannotated and $partial partly unannotated (list in $annotation_file)"
  }
} else {
  set unannotated ?
  set partial ?
  lappend failures "no driver count in $annotation_file"
}

# Note the clock-path slew limits as the SDC sets them. The wrapper keeps the timer's own
# command, so the limits still reach its reports.
namespace eval flat {
  variable clock_slew_limits {}
}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  sdc_set_max_transition {*}$args
  set flags [lsearch -all -inline -glob $args -*]
  lassign [lsearch -all -inline -not -glob $args -*] slew objects
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    return
  }
  set edges {rise fall}
  if {"-rise" in $flags && "-fall" ni $flags} {
    set edges rise
  } elseif {"-fall" in $flags && "-rise" ni $flags} {
    set edges fall
  }
  foreach object $objects {
    if {[sta::object_type $object] eq "Clock"} {
      set scope [get_name $object]
    } elseif {$object eq [current_design]} {
      set scope *
    } else {
      puts "flat timing: slew limit $slew on [get_full_name $object] is left to the electrical check"
      continue
    }
    foreach edge $edges {
      if {![dict exists $flat::clock_slew_limits $scope $edge] || $slew < [dict get $flat::clock_slew_limits $scope $edge]} {
        dict set flat::clock_slew_limits $scope $edge $slew
      }
    }
  }
}

# Read the mode's constraints on the built trees. The SDC runs at the global level and may reuse
# this script's names, so they are kept aside meanwhile.
puts "flat timing: reading $sdc"
set flat::kept {mode corner session out_dir failures partitions skew_limit inputs unannotated partial started}
foreach name $flat::kept {
  set flat::$name [set $name]
}
set ::clock_tree_built 1
read_sdc $sdc
foreach name $flat::kept {
  set $name [set flat::$name]
}
set clock_slew_limits $flat::clock_slew_limits
set_propagated_clock [all_clocks]

# Apply the partition's own bounds between its clocks. The sample FIFO crosses from clk_rx to
# clk_core inside each partition, and the top's constraints leave those paths to the partition's.
set partition_sdc [setting FLAT_PARTITION_SDC $root/constraints/fpv_chain.$mode.sdc]
puts "flat timing: reading the clock-to-clock bounds of $partition_sdc"
set crossing_lines {}
if {[catch {open $partition_sdc} file]} {
  lappend failures "cannot read $partition_sdc"
} else {
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_(max_delay|false_path) .*-from \[get_clocks \S+\] -to \[get_clocks \S+\]$} $line]} {
      lappend crossing_lines $line
    }
  }
  close $file
}
if {[llength $crossing_lines] != 4} {
  lappend failures "found [llength $crossing_lines] clock-to-clock bounds in $partition_sdc, not 4"
}
foreach line $crossing_lines {
  eval $line
}

# Time setup and hold over the whole block
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set report $out_dir/flat_timing_$session.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach figure {setup_wns setup_tns hold_wns hold_tns} {
  if {![string is double -strict [set $figure]]} {
    lappend failures "$figure reads \"[set $figure]\""
    set $figure 0.0
  }
}
puts "flat timing: setup WNS [format %.3f $setup_wns] ns, TNS [format %.3f $setup_tns] ns"
puts "flat timing: hold WNS [format %.3f $hold_wns] ns, TNS [format %.3f $hold_tns] ns"
if {$setup_wns < 0.0} {
  lappend failures "setup slack [format %.3f $setup_wns] ns"
}
if {$hold_wns < 0.0} {
  lappend failures "hold slack [format %.3f $hold_wns] ns"
}

# Report each reset's longest leg, to the reset register farthest from its pin
foreach port {rst_core_n rst_rx_n rst_apb_n} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    lappend failures "no timed path from $port"
    continue
  }
  set end [lindex $ends 0]
  set arrival [get_property $end arrival]
  set slack [get_property $end slack]
  set pin [get_full_name [get_property $end endpoint]]
  puts "flat timing: reset $port reaches $pin after [format %.3f $arrival] ns, slack [format %.3f $slack] ns"
}

# Report the worst setup and hold path of the sign broadcast's last hop, from the spine register
# to the partitions' queues
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_cells {u_streamer.sq_*}] -to [get_cells {u_chain*/u_queue.*}] \
    -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    lappend failures "no timed $check path of the sign broadcast"
    continue
  }
  set path [lindex $paths 0]
  puts "flat timing: sign broadcast $check slack [format %.3f [get_property $path slack]] ns,\
    [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# Report the worst setup and hold path of each port group of the core clock's interfaces
foreach {name direction ports} {
  sts_in from {sts_data* sts_valid}
  res_ready from {res_ready}
  res_out to {res_data* res_valid}
  sts_ready to {sts_ready}
  scan_out to {scan_out*}
} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      if {$mode eq "func"} {
        lappend failures "no timed $check path $direction $ports"
      }
      continue
    }
    # One path comes for each clock's group: keep the worst
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts "flat timing: port $name $check slack [format %.3f $slack] ns, $start to $end"
  }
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
foreach level [list top {*}$partitions] {
  if {![dict exists $by_level $level]} {
    lappend failures "no core-clock register found in $level"
  }
}
set skew 0.0
if {$count > 0} {
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set spread [expr {$late_bound - $early_bound}]
  dict for {level figures} $by_level {
    lassign $figures number low high
    puts "flat timing: $level, $number registers, core clock from [format %.3f $low] to [format %.3f $high] ns"
  }
  puts "flat timing: latest core clock [format %.3f [lindex $latest 0]] ns at [lindex $latest 1]"
  puts "flat timing: earliest core clock [format %.3f [lindex $earliest 0]] ns at [lindex $earliest 1]"
  puts "flat timing: core-clock skew [format %.3f $skew] ns over $count registers, limit $skew_limit ns\
    ([format %.3f $spread] ns from the earliest early to the latest late arrival)"
  if {$skew > $skew_limit} {
    lappend failures "core-clock skew [format %.3f $skew] ns over $skew_limit ns"
  }
}

# Sort the clock-tree pins by kind: register and macro clock pins, buffer and inverter pins,
# and gates (clock gates and any logic on the clock path)
set register_clock_pins {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
  dict set register_clock_pins [get_full_name $pin] 1
}
proc clock_pin_kind {pin full_name} {
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [string match RM_IHPSG13_* $master]} {
    return macro_clock
  }
  if {[dict exists $::register_clock_pins $full_name]} {
    return register_clock
  }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    return buffer_[get_property $pin direction]
  }
  return gate
}
set pin_kinds {buffer_input buffer_output gate register_clock macro_clock}

# Take the tightest clock-path limit that reaches each clock-tree pin, and compare both edges.
# A pin that carries no clock in this mode is held to the tightest limit of all.
set clock_pins 0
set over 0
set unlimited 0
set worst_slew ""
set worst_by_kind {}
set worst_by_side {}
set judged {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  incr clock_pins
  set full_name [get_full_name $pin]
  set kind [clock_pin_kind $pin $full_name]
  set level [expr {[regexp {^(u_chain\d)/} $full_name -> name] ? $name : "top"}]
  set scopes [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $scopes]} {
    set scopes [dict keys $clock_slew_limits]
  }
  lappend scopes *
  set pin_limited 0
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {![string is double -strict $slew]} {
      lappend failures "no $edge slew at $full_name"
      continue
    }
    if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew $full_name $edge]
    }
    if {![dict exists $worst_by_kind $kind] || $slew > [lindex [dict get $worst_by_kind $kind] 0]} {
      dict set worst_by_kind $kind [list $slew $full_name $edge $level]
    }
    set side [expr {$level eq "top" ? "top" : "partitions"}]
    if {![dict exists $worst_by_side $kind $side] || $slew > [lindex [dict get $worst_by_side $kind $side] 0]} {
      dict set worst_by_side $kind $side [list $slew $full_name $edge]
    }
    set limit ""
    foreach scope $scopes {
      if {[dict exists $clock_slew_limits $scope $edge]} {
        set bound [dict get $clock_slew_limits $scope $edge]
        if {$limit eq "" || $bound < $limit} {
          set limit $bound
        }
      }
    }
    if {$limit eq ""} {
      continue
    }
    set pin_limited 1
    lappend judged [list [expr {$slew - $limit}] $slew $limit $full_name $edge $kind $level]
    if {$slew > $limit} {
      incr over
    }
  }
  if {!$pin_limited} {
    incr unlimited
  }
}

# List the pins over the limit and print the worst ones
set judged [lsort -real -decreasing -index 0 $judged]
set slew_file $out_dir/flat_timing_$session.clock_slew
set slew_list [open $slew_file w]
foreach entry $judged {
  lassign $entry margin slew limit full_name edge kind level
  if {$margin <= 0.0} {
    break
  }
  puts $slew_list "$full_name $edge [format %.3f $slew] ns, limit $limit ns, $kind, $level"
}
close $slew_list
set printed {}
foreach entry $judged {
  lassign $entry margin slew limit full_name edge kind level
  if {[dict exists $printed $full_name]} {
    continue
  }
  dict set printed $full_name 1
  puts "flat timing: clock slew [format %.3f $slew] ns ($edge), limit $limit ns, [string map {_ " "} $kind] pin in $level: $full_name"
  if {[dict size $printed] == 10} {
    break
  }
}
foreach kind $pin_kinds {
  foreach side {top partitions} {
    if {[dict exists $worst_by_side $kind $side]} {
      lassign [dict get $worst_by_side $kind $side] slew full_name edge
      puts "flat timing: clock slew worst at a [string map {_ " "} $kind] pin in the $side [format %.3f $slew] ns ($edge): $full_name"
    }
  }
}

# Judge the tree against the SDC's limits
if {$clock_pins == 0} {
  lappend failures "no clock-tree pin found"
  set worst_slew [list 0.0 none none]
}
lassign $worst_slew worst_slew_ns worst_slew_pin worst_slew_edge
if {![dict size $clock_slew_limits]} {
  set slew_limit_text none
  lappend failures "the SDC sets no clock-path slew limit (set_max_transition -clock_path)"
} else {
  set slew_limit_text [join [lmap {scope edges} $clock_slew_limits {string cat "$scope " [join [lmap {edge value} $edges {string cat "$edge $value"}] ", "]}] "; "]
}
if {[dict size $clock_slew_limits]} {
  set judgement "$over over the SDC's limits ($slew_limit_text ns)"
} else {
  set judgement "none judged"
}
puts "flat timing: clock slew worst [format %.3f $worst_slew_ns] ns ($worst_slew_edge) at $worst_slew_pin over\
  $clock_pins clock-tree pins, $judgement"
if {$over > 0} {
  lappend failures "$over clock-tree slews over the SDC's limit (list in $slew_file)"
}
if {$unlimited > 0 && [dict size $clock_slew_limits]} {
  lappend failures "$unlimited clock-tree pins have no clock-path slew limit"
}

# Write the figures for the target checks
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set figures [open $out_dir/flat_timing_$session.txt w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "parasitics extracted"
puts $figures "unannotated_drivers $unannotated"
puts $figures "partially_unannotated_drivers $partial"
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
puts $figures "clock_tree_pins $clock_pins"
puts $figures "clock_slew_worst_ns [format %.3f $worst_slew_ns]"
puts $figures "clock_slew_worst_pin $worst_slew_pin"
puts $figures "clock_slew_limit_ns [string map {" " _} $slew_limit_text]"
puts $figures "clock_slew_over $over"
puts $figures "clock_slew_unlimited_pins $unlimited"
foreach kind $pin_kinds {
  if {[dict exists $worst_by_kind $kind]} {
    lassign [dict get $worst_by_kind $kind] slew full_name edge level
    puts $figures "clock_slew_${kind}_ns [format %.3f $slew]"
    puts $figures "clock_slew_${kind}_pin $full_name"
    puts $figures "clock_slew_${kind}_level $level"
  }
}
puts $figures "seconds [format %.1f $seconds]"
foreach file $inputs {
  puts $figures "input [file normalize $file]"
}
close $figures
puts "flat timing: figures in $out_dir/flat_timing_$session.txt, paths in $report"
puts "flat timing: session took [format %.1f $seconds] s"

if {[llength $failures]} {
  puts "FLAT TIMING FAIL: [join $failures {; }]"
  exit 1
}
puts "FLAT TIMING PASS"
