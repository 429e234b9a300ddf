# Timing model against the level's own layout

set level $::env(LEVEL)
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set view_corner [dict get [list func $cell_corner shift shift_$cell_corner] $mode]
set build_dir $::env(LEVEL_BUILD)
set model_file $build_dir/views/${level}_$view_corner.lib
if {[info exists ::env(MODEL)]} {
  set model_file $::env(MODEL)
}
set report_file $build_dir/model_check_$view_corner.rpt
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
}

# A functional arc may stray from the layout's timing by this share of its clock's period
set limit_percent 2.0
if {[info exists ::env(LIMIT_PERCENT)]} {
  set limit_percent $::env(LIMIT_PERCENT)
}

# Hold a shift arc to a fixed bound instead. Two percent of the 40 ns shift period would pass a
# scan input hold arc that is wrong by several times the partition's shift hold slack, which is
# under 0.1 ns.
set limit_shift_ns 0.050

# The clock pins' pulse width and minimum period are held to that bound only where the model asks
# less than the layout needs. Where it asks more, they keep the functional share of the period.
# The model writer's timer puts a pulse width check on clock gate pins that this timer does not
# report, so the model asks up to 60 ps more at clk_core than this timer needs, in both modes.
proc arc_limit {kind clock difference} {
  if {$::mode eq "shift" && ($kind ni {pulse period} || $difference < 0)} {
    return $::limit_shift_ns
  }
  return [expr {$::limit_percent / 100.0 * $::period($clock)}]
}

set_thread_count $::env(THREADS)

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$level/settings.tcl

# Read a Liberty model: its table templates and the timing groups of every pin
proc read_model {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text " " text
  set text [string map [list "\\\n" " "] $text]
  set token {"(?:[^"\\]|\\.)*"|[-A-Za-z0-9_.+\[\]!']+|[(){}:;,]}
  set tokens [regexp -all -inline $token $text]
  regsub -all $token $text "" rest
  if {[string trim $rest] ne ""} {
    error "$file: cannot read '[string range [string trim $rest] 0 40]'"
  }

  set templates {}
  set arcs {}
  set stack {}
  set pin ""
  set count [llength $tokens]
  set i 0
  while {$i < $count} {
    set word [lindex $tokens $i]
    if {$word eq "\}"} {
      if {![llength $stack]} {
        error "$file: unbalanced braces"
      }
      lassign [lindex $stack end] kind name
      set stack [lrange $stack 0 end-1]
      switch -- $kind {
        lu_table_template { dict set templates $name $template }
        pin { set pin "" }
        timing {
          if {$pin ne ""} {
            lappend arcs [dict merge $timing [list pin $pin]]
          }
        }
        cell_rise - cell_fall - rise_constraint - fall_constraint - rise_transition - fall_transition {
          dict set timing tables $kind $table
        }
      }
      incr i
      continue
    }

    set next [lindex $tokens [expr {$i + 1}]]
    if {$next eq ":"} {
      set value [string trim [lindex $tokens [expr {$i + 2}]] "\""]
      set kind [lindex $stack end 0]
      if {$kind eq "lu_table_template"} {
        dict set template $word $value
      } elseif {$kind eq "timing" && $word in {related_pin timing_type sdf_cond}} {
        dict set timing $word $value
      }

      # Step over the semicolon, which Liberty lets a line end leave out
      incr i 3
      if {[lindex $tokens $i] eq ";"} {
        incr i
      }
      continue
    }
    if {$next ne "("} {
      error "$file: cannot read '$word $next'"
    }
    set arguments {}
    set j [expr {$i + 2}]
    while {$j < $count && [lindex $tokens $j] ne ")"} {
      if {[lindex $tokens $j] ne ","} {
        lappend arguments [string trim [lindex $tokens $j] "\""]
      }
      incr j
    }
    set after [lindex $tokens [expr {$j + 1}]]
    if {$after eq "\{"} {
      lappend stack [list $word [lindex $arguments 0]]
      switch -- $word {
        lu_table_template { set template {} }
        pin { set pin [lindex $arguments 0] }
        timing { set timing [list tables {}] }
        cell_rise - cell_fall - rise_constraint - fall_constraint - rise_transition - fall_transition {
          set table [list template [lindex $arguments 0]]
        }
      }
      set i [expr {$j + 2}]
    } elseif {$after eq ";"} {
      set numbers [lmap row $arguments {split $row ","}]
      set kind [lindex $stack end 0]
      if {$kind eq "lu_table_template"} {
        dict set template $word [concat {*}$numbers]
      } elseif {$word in {values index_1 index_2} && [info exists table]} {
        dict set table $word $numbers
      }
      set i [expr {$j + 2}]
    } else {
      error "$file: group $word has no body"
    }
  }
  if {[llength $stack]} {
    error "$file: unbalanced braces"
  }
  return [list $templates $arcs]
}

# Interpolate along one index, extrapolating beyond its ends as Liberty does
proc interpolate {index values x} {
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set k 0
  while {$k < $last && $x > [lindex $index [expr {$k + 1}]]} {
    incr k
  }
  set x0 [lindex $index $k]
  set x1 [lindex $index [expr {$k + 1}]]
  set y0 [lindex $values $k]
  set y1 [lindex $values [expr {$k + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Value of a table at the given variables (name to value)
proc table_value {table templates variables} {
  set name [dict get $table template]
  set values [dict get $table values]
  if {$name eq "scalar"} {
    return [lindex $values 0 0]
  }
  set template [dict get $templates $name]
  set index1 [expr {[dict exists $table index_1] ? [concat {*}[dict get $table index_1]] : [dict get $template index_1]}]
  set x1 [dict get $variables [dict get $template variable_1]]
  if {![dict exists $template variable_2]} {
    return [interpolate $index1 [concat {*}$values] $x1]
  }
  set index2 [expr {[dict exists $table index_2] ? [concat {*}[dict get $table index_2]] : [dict get $template index_2]}]
  set x2 [dict get $variables [dict get $template variable_2]]
  set column [lmap row $values {interpolate $index2 $row $x2}]
  return [interpolate $index1 $column $x1]
}

# Stop on a view that is not there, before the timer reads anything
proc need {file} {
  if {![file exists $file]} {
    error "model: missing $file"
  }
  return $file
}

puts "model: $level at $corner in $mode mode, reading $model_file"
lassign [read_model [need $model_file]] templates arcs
puts "model: [llength $arcs] timing groups"

# Read the restricted cells, then the memories that the level's settings place
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef [need $platform_dir/lef/sg13g2_tech.lef]
read_lef [need $platform_dir/lef/sg13g2_stdcell.lef]
read_liberty [need $::env(KIT_DIR)/sg13g2_stdcell_$cell_corner.lib]
if {[info exists macro_row]} {
  set memories [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
} else {
  set memories [list $bank_master]
}
foreach master $memories {
  foreach {kind file} [list lef $master.lef lib ${master}_$memory_corner.lib] {
    set view $platform_dir/$kind/$file
    if {![file exists $view]} {
      set view $sram_dir/$kind/$file
    }
    read_$kind [need $view]
  }
}

# Read the partition's abstract and timing view of this corner, and keep the view's clock tree
# tables, which the top's insertion delay adds behind each partition clock pin
set partition_tree {}
set partition_cell ""
if {[info exists partition_master]} {
  set partition_cell $partition_master
  set partition_dir $::env(PARTITION_BUILD)
  read_lef [need $partition_dir/views/$partition_master.lef]
  set partition_model [need $partition_dir/views/${partition_master}_$view_corner.lib]
  read_liberty $partition_model
  lassign [read_model $partition_model] partition_templates partition_arcs
  foreach arc $partition_arcs {
    set type [dict get $arc timing_type]
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      dict set partition_tree [dict get $arc pin] $type [dict get $arc tables]
    }
  }
}

# Read the layout and its extracted wires ahead of the constraints, as sign-off does
read_def [need $build_dir/final.def]
read_spef [need $build_dir/final.$corner.spef]

# Copy the committed constraints without the port drivers and budgets. A model's arcs count from
# an ideal edge at its clock pins and carry no driver, so each port is timed against its clock
# pin alone. OpenSTA cannot take back a port budget set against a reference pin, so those lines
# are left out of the copy that is read. The exceptions go into a second copy, read after the
# pulse width checks, because this timer reports no pulse width check at all once a max delay
# between two clocks is set.
set channel [open [need $::env(SDC)]]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
file mkdir [file dirname $report_file]
set base_sdc [file rootname $report_file].sdc
set exception_sdc [file rootname $report_file].exceptions.sdc
set base [open $base_sdc w]
set exceptions [open $exception_sdc w]
set reset_patterns {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $line]} {
    continue
  }
  if {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\M} $line]} {
    puts $exceptions $line
  } else {
    puts $base $line
  }

  # Reset pins are the inputs whose paths a max delay bounds from the port
  if {[regexp {^\s*set_max_delay\M.*-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
    lappend reset_patterns {*}$names
  }
}
close $base
close $exceptions
set ::clock_tree_built 1
read_sdc $base_sdc
set_propagated_clock [all_clocks]

set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  set period($clock) [get_property [get_clocks $clock] period]
  lassign [[lindex [get_clocks $clock] 0] waveform] rise_time fall_time
  set edge_time($clock,rise) [sta::time_sta_ui $rise_time]
  set edge_time($clock,fall) [sta::time_sta_ui $fall_time]
  foreach source [get_property [get_clocks $clock] sources] {
    set clock_of([get_name $source]) $clock
    set port_of($clock) [get_name $source]
  }
}

# Store one value of the layout's timing: kind, pin, clock, edge, value in ns, and where it was found
proc keep {kind pin clock edge value {where ""}} {
  set key [list $kind $pin $clock $edge]
  set ::layout_time($key) $value
  set ::layout_pin($key) $where
}

# Find the worst pulse width check behind each clock, high and low, with the derates and the
# reconvergence credit that sign-off takes. The timer lists one check for each clock pin, its worse
# polarity, and the width that the port must give is the edges' distance less the check's slack.
puts "layout: pulse width checks"
sta::with_output_to_variable pulse_text {report_check_types -min_pulse_width -verbose -max_count 10000000 -digits 6}
set pulse_count 0
foreach block [lrange [split [string map [list "\nPin: " "\x01"] "\n$pulse_text"] "\x01"] 1 end] {
  set pin [lindex [split $block "\n"] 0]
  if {![regexp {clock (\S+) \((rise|fall) edge\)} $block -> clock open_edge]
      || ![regexp {required pulse width \((high|low)\)} $block -> polarity]
      || ![regexp {(-?[0-9.]+)\s+slack} $block -> slack]} {
    error "model: cannot read the pulse width check of $pin"
  }
  incr pulse_count
  set high_width [expr {$edge_time($clock,fall) - $edge_time($clock,rise)}]
  set width [expr {$polarity eq "high" ? $high_width : $period($clock) - $high_width}]
  set required [expr {$width - $slack}]
  set key [list pulse $port_of($clock) $clock $polarity]
  if {![info exists layout_time($key)] || $required > $layout_time($key)} {
    keep pulse $port_of($clock) $clock $polarity $required $pin
  }
}
puts "layout: $pulse_count pulse width checks"

read_sdc $exception_sdc

# Bound of each reset pin: the slack of its max delay, which must not be negative
set reset_pins {}
foreach pattern $reset_patterns {
  foreach port [get_ports $pattern] {
    lappend reset_pins [get_name $port]
  }
}
set reset_pins [lsort -unique $reset_pins]
foreach pin $reset_pins {
  set ends [find_timing_paths -from [get_ports $pin] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
    set reset_slack($pin) [sta::time_sta_ui [[lindex $ends 0] slack]]
  } else {
    set reset_slack($pin) ""
  }
}

# Find the minimum period of each clock as the model writer defines it: the period less the worst
# slack of the paths between the clock's own registers and memories, ports left out, with the
# constraints' uncertainty and derates and the timer's reconvergence credit. The model's figure
# has come out up to 0.05 ns above this one at the slow corner, on clk_rx of the partition.
foreach clock $clocks {
  set minimum [sta::time_sta_ui [sta::find_clk_min_period [get_clocks $clock] 0]]
  if {$minimum > 0} {
    foreach edge {rise fall} {
      keep period $port_of($clock) $clock $edge $minimum
    }
  }
}

# Take the clocks' uncertainty out: a Liberty check carries none, and the user's timing adds its own
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $reset_pins} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]

# Time every data input against each clock pin, the port switching at the clock's edge
foreach clock $clocks {
  puts "layout: inputs against $clock"
  unset_input_delay $data_inputs
  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    set name [get_name $port]
    foreach edge {rise fall} {
      foreach {kind delay} {setup max hold min} {
        set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
          continue
        }
        set end [lindex $ends 0]
        if {[$end is_path_delay]} {
          set ::bounded([list $kind $name $clock $edge]) [expr {[$end slack] * 1e9}]
          continue
        }

        # Count the check from the capturing edge at the clock pin
        set capture_edge [expr {[[$end target_clk_edge] time] * 1e-9}]
        if {$kind eq "setup"} {
          set capture [expr {$capture_edge > 0 ? $capture_edge : $period($clock) * 1e-9}]
          keep setup $name $clock $edge [expr {([$end data_arrival_time] - ([$end data_required_time] - $capture)) * 1e9}]
        } else {
          keep hold $name $clock $edge [expr {([$end data_required_time] - $capture_edge - [$end data_arrival_time]) * 1e9}]
        }
      }
    }
  }
}
unset_input_delay $data_inputs

# Time every output from each clock pin, the clock's rising edge at time zero. The derates are
# taken out here, because a model's delay arcs are nominal and the user's timer derates them as it
# derates any cell, while no timer derates a setup or hold check, so those carry the derates.
unset_timing_derate
foreach clock $clocks {
  puts "layout: outputs from $clock"
  unset_output_delay $outputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    set name [get_name $port]
    foreach edge {rise fall} {
      foreach {kind delay} {late max early min} {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
          keep $kind $name $clock $edge [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
        }
      }
    }
  }
}
unset_output_delay $outputs

# Find each clock's earliest and latest arrival at the clock pins of its registers, memories and
# partitions, and add a partition's own tree from its timing view at the pin's transition. The
# derates stay out, as for the delay arcs, because the model's tree paths are delays that the
# user's timer derates. Clock gates are part of the tree, not sinks of it.
foreach clock $clocks {
  puts "layout: insertion delay of $clock"
  set sinks 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set instance [$pin instance]
    if {1 in [lmap out [get_pins -of_objects $instance -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }

    # Skip a partition's other clock pins, which come with the instance
    if {$clock ni [lmap other [get_property $pin clocks] {get_name $other}]} {
      continue
    }
    incr sinks
    set port [get_property $pin lib_pin_name]
    set inside [expr {[get_property $instance ref_name] eq $partition_cell}]
    foreach edge {rise fall} {
      foreach {kind bound type} {tree_early min min_clock_tree_path tree_late max max_clock_tree_path} {
        set arrival [expr {[get_property $pin arrival_${bound}_$edge] - $edge_time($clock,$edge)}]
        if {$inside} {
          if {![dict exists $partition_tree $port $type]} {
            error "model: the partition's view has no $type at $port"
          }
          set variables [list input_net_transition [get_property $pin slew_${bound}_$edge]]
          set arrival [expr {$arrival + [table_value [dict get $partition_tree $port $type cell_$edge] $partition_templates $variables]}]
        }
        set key [list $kind $port_of($clock) $clock $edge]
        if {![info exists layout_time($key)]
            || ($bound eq "min" && $arrival < $layout_time($key))
            || ($bound eq "max" && $arrival > $layout_time($key))} {
          keep $kind $port_of($clock) $clock $edge $arrival [get_full_name $pin]
        }
      }
    }
  }
  puts "layout: $sinks clock pins behind $clock"
}

# Read each model arc at the layout's port transitions and loads. Every kind of arc that the model
# holds is compared, and an arc of another kind fails the check.
set checked {}
set only_model {}
set reasons {}
set reset_arcs {}
foreach arc $arcs {
  set pin [dict get $arc pin]
  set type [dict get $arc timing_type]
  set related [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : $pin}]
  if {$pin in $reset_pins && [regexp {^(setup|hold|recovery|removal)_} $type]} {
    lappend reset_arcs [list $pin $type $related]
    continue
  }
  switch -- $type {
    setup_rising { set kind setup; set tables {rise rise_constraint fall fall_constraint} }
    hold_rising { set kind hold; set tables {rise rise_constraint fall fall_constraint} }
    rising_edge {
      set kind [expr {[dict exists $arc sdf_cond] ? "early" : "late"}]
      set tables {rise cell_rise fall cell_fall}
    }
    min_clock_tree_path { set kind tree_early; set tables {rise cell_rise fall cell_fall} }
    max_clock_tree_path { set kind tree_late; set tables {rise cell_rise fall cell_fall} }
    min_pulse_width { set kind pulse; set tables {high rise_constraint low fall_constraint} }
    minimum_period { set kind period; set tables {rise rise_constraint fall fall_constraint} }
    default {
      lappend reasons "model arc $type at $pin (to $related) is of a kind that the check does not compare"
      continue
    }
  }
  if {![info exists clock_of($related)]} {
    lappend reasons "model arc $type at $pin refers to $related, which no clock of the constraints drives"
    continue
  }
  set clock $clock_of($related)
  set clock_slew [get_property [get_ports $related] slew_max_rise]
  set variables [dict create related_pin_transition $clock_slew constrained_pin_transition 0.0 \
    input_net_transition $clock_slew total_output_net_capacitance 0.0]
  set port [get_ports $pin]
  foreach {edge table} $tables {
    if {![dict exists $arc tables $table]} {
      continue
    }
    if {$kind in {setup hold}} {
      dict set variables constrained_pin_transition [get_property $port slew_max_${edge}]
    } elseif {$kind in {late early}} {
      set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
      dict set variables total_output_net_capacitance [expr {$load * 1e12}]
    }
    set value [table_value [dict get $arc tables $table] $templates $variables]
    set key [list $kind $pin $clock $edge]
    if {[info exists layout_time($key)]} {
      lappend checked [list {*}$key $value $layout_time($key) $layout_pin($key)]
      unset layout_time($key)
    } elseif {[info exists bounded($key)]} {
      lappend only_model [list {*}$key $value "path delay, slack [format %.3f $bounded($key)] ns"]
    } else {
      lappend only_model [list {*}$key $value "no path"]
    }
  }
}
set only_layout [lsort [array names layout_time]]

# Write every arc, then the worst difference of each kind
set channel [open $report_file w]
puts $channel "# $level $corner $mode, model $model_file"
puts $channel "kind pin clock edge model_ns layout_ns difference_ns limit_ns layout_pin"
foreach row $checked {
  lassign $row kind pin clock edge value layout where
  set limit [arc_limit $kind $clock [expr {$value - $layout}]]
  puts $channel [format "%s %s %s %s %.4f %.4f %+.4f %.4f %s" $kind $pin $clock $edge $value $layout \
    [expr {$value - $layout}] $limit [expr {$where eq "" ? "-" : $where}]]
}
foreach row $only_model {
  lassign $row kind pin clock edge value reason
  puts $channel [format "%s %s %s %s %.4f - model only (%s)" $kind $pin $clock $edge $value $reason]
}
foreach key $only_layout {
  lassign $key kind pin clock edge
  puts $channel [format "%s %s %s %s - %.4f layout only" $kind $pin $clock $edge $layout_time($key)]
}
foreach row $reset_arcs {
  lassign $row pin type related
  puts $channel "reset $pin $related $type - model carries a synchronous check"
}
foreach pin $reset_pins {
  puts $channel "reset $pin - max_delay - [expr {$reset_slack($pin) eq "" ? "no bounded path" : [format "slack %.4f" $reset_slack($pin)]}]"
}
close $channel

puts ""
if {$mode eq "shift"} {
  puts "model: $level at $corner in shift mode, every arc within [format %.3f $limit_shift_ns] ns, pulse width and period above it within $limit_percent% of the period"
} else {
  puts "model: $level at $corner, every arc within $limit_percent% of its clock's period"
}
puts [format "%-10s %5s %-16s %-8s %-5s %9s %9s %9s %7s" kind arcs "worst pin" clock edge model layout diff limit]
foreach kind {setup hold late early tree_early tree_late pulse period} {
  set worst {}
  set count 0
  set over 0
  foreach row $checked {
    lassign $row row_kind pin clock edge value layout
    if {$row_kind ne $kind} {
      continue
    }
    incr count
    set difference [expr {$value - $layout}]
    set limit [arc_limit $kind $clock $difference]
    if {abs($difference) > $limit} {
      incr over
    }
    if {![llength $worst] || abs($difference) > abs([lindex $worst 6])} {
      set worst [list $pin $clock $edge $value $layout $limit $difference]
    }
  }
  if {!$count} {
    puts [format "%-10s %5d no arc compared" $kind 0]
    lappend reasons "$kind: no arc compared"
    continue
  }
  lassign $worst pin clock edge value layout limit difference
  puts [format "%-10s %5d %-16s %-8s %-5s %9.4f %9.4f %+9.4f %7.3f" $kind $count $pin $clock $edge $value $layout $difference $limit]
  if {$over} {
    lappend reasons [format "%s: %d of %d arcs over the limit, worst %s %s %s %+.4f ns against %.3f ns" \
      $kind $over $count $pin $clock $edge $difference $limit]
  }
}

# Print the reset pins' bounds, worst first
set worst_reset {}
foreach pin $reset_pins {
  if {$reset_slack($pin) eq ""} {
    lappend reasons "reset pin $pin has no path bounded by its max delay"
  } elseif {![llength $worst_reset] || $reset_slack($pin) < [lindex $worst_reset 1]} {
    set worst_reset [list $pin $reset_slack($pin)]
  }
}
if {![llength $reset_pins]} {
  puts [format "%-10s %5d no reset pin bounded by a max delay in the constraints" reset 0]
  lappend reasons "reset: no reset pin found in the constraints"
} elseif {[llength $worst_reset]} {
  lassign $worst_reset pin slack
  puts [format "%-10s %5d %-16s %-8s %-5s %9d %9.4f %9s %7s" reset [llength $reset_pins] $pin - - [llength $reset_arcs] $slack - ">=0"]
  if {$slack < 0} {
    lappend reasons [format "reset: max delay of %s missed by %.4f ns" $pin [expr {-$slack}]]
  }
}
foreach row $reset_arcs {
  lassign $row pin type related
  lappend reasons "reset pin $pin carries a synchronous check: $type to $related"
}

foreach row $only_model {
  lassign $row kind pin clock edge value reason
  lappend reasons [format "model only: %s %s %s %s %.4f ns (%s)" $kind $pin $clock $edge $value $reason]
}
foreach key $only_layout {
  lappend reasons "layout only: [join $key] [format %.4f $layout_time($key)] ns"
}

puts "model: [llength $checked] arcs compared, [llength $reset_pins] reset pins, arcs in $report_file"
if {[llength $reasons]} {
  puts "model: FAIL"
  foreach reason $reasons {
    puts "model: reason: $reason"
  }
  exit 1
}
puts "model: PASS"
