# Top level timing model against the top's layout

set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set build_dir $::env(LEVEL_BUILD)
set partition_dir $::env(PARTITION_BUILD)
set model_file $build_dir/views/fpv_top_$cell_corner.lib
if {[info exists ::env(MODEL)]} {
  set model_file $::env(MODEL)
}
set report_file $build_dir/model_check_$cell_corner.rpt
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
}

# A model arc may stray from the layout's timing by this share of its clock's period
set limit_percent 2.0
if {[info exists ::env(LIMIT_PERCENT)]} {
  set limit_percent $::env(LIMIT_PERCENT)
}
set_thread_count $::env(THREADS)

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

puts "model: reading $model_file"
lassign [read_model $model_file] templates arcs
puts "model: [llength $arcs] timing groups"

# Read the restricted cells, the memories and the partition's views of this corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $::env(KIT_DIR)/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  foreach {kind file} [list lef $master.lef lib ${master}_$memory_corner.lib] {
    set view $platform_dir/$kind/$file
    if {![file exists $view]} {
      set view $sram_dir/$kind/$file
    }
    read_$kind $view
  }
}
read_lef $partition_dir/views/fpv_chain.lef
read_liberty $partition_dir/views/fpv_chain_$cell_corner.lib

# Read the layout and its extracted wires ahead of the constraints, as sign-off does
read_def $build_dir/final.def
read_spef $build_dir/final.$corner.spef

# Read the committed constraints without the port drivers and budgets. A model's arcs count from
# an ideal edge at its clock pins and carry no driver, so each port is timed against its clock
# pin alone. OpenSTA cannot take back a port budget set against a reference pin, so those lines
# are left out of the copy that is read.
set channel [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
file mkdir [file dirname $report_file]
set model_sdc [file rootname $report_file].sdc
set channel [open $model_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $line]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Take the clocks' uncertainty out: a Liberty check carries none, and the user's timing adds its own
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  set period($clock) [get_property [get_clocks $clock] period]
}

# Store one value of the top's own timing: kind, pin, clock, data edge, value in ns
proc keep {kind pin clock edge value} {
  set ::design([list $kind $pin $clock $edge]) [expr {$value * 1e9}]
}

# Time every input against each clock pin, the port switching at the clock's edge
foreach clock $clocks {
  puts "design: inputs against $clock"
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
        set edge_time [expr {[[$end target_clk_edge] time] * 1e-9}]
        if {$kind eq "setup"} {
          set capture [expr {$edge_time > 0 ? $edge_time : $period($clock) * 1e-9}]
          keep setup $name $clock $edge [expr {[$end data_arrival_time] - ([$end data_required_time] - $capture)}]
        } else {
          keep hold $name $clock $edge [expr {[$end data_required_time] - $edge_time - [$end data_arrival_time]}]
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
  puts "design: outputs from $clock"
  unset_output_delay $outputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    set name [get_name $port]
    foreach edge {rise fall} {
      foreach {kind delay} {late max early min} {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
          keep $kind $name $clock $edge [[lindex $ends 0] data_arrival_time]
        }
      }
    }
  }
}

# Read each model arc at the layout's port transitions and loads
set checked {}
set only_model {}
set skipped {}
foreach arc $arcs {
  set pin [dict get $arc pin]
  set type [dict get $arc timing_type]
  set clock [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : ""}]
  switch -- $type {
    setup_rising { set kind setup; set tables {rise rise_constraint fall fall_constraint} }
    hold_rising { set kind hold; set tables {rise rise_constraint fall fall_constraint} }
    rising_edge {
      set kind [expr {[dict exists $arc sdf_cond] ? "early" : "late"}]
      set tables {rise cell_rise fall cell_fall}
    }
    default {
      lappend skipped "$pin $type"
      continue
    }
  }
  set port [get_ports $pin]
  set variables [dict create \
    related_pin_transition [get_property [get_ports $clock] slew_max_rise] \
    constrained_pin_transition 0.0 input_net_transition [get_property [get_ports $clock] slew_max_rise] \
    total_output_net_capacitance 0.0]
  foreach {edge table} $tables {
    if {![dict exists $arc tables $table]} {
      continue
    }
    if {$kind in {setup hold}} {
      dict set variables constrained_pin_transition [get_property $port slew_max_${edge}]
    } else {
      set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
      dict set variables total_output_net_capacitance [expr {$load * 1e12}]
    }
    set value [table_value [dict get $arc tables $table] $templates $variables]
    set key [list $kind $pin $clock $edge]
    if {[info exists design($key)]} {
      lappend checked [list {*}$key $value $design($key)]
      unset design($key)
    } elseif {[info exists bounded($key)]} {
      lappend only_model [list {*}$key $value "path delay, slack [format %.3f $bounded($key)] ns"]
    } else {
      lappend only_model [list {*}$key $value "no path"]
    }
  }
}
set only_design [lsort [array names design]]

# Write every arc, then the worst difference of each kind
set failed 0
set channel [open $report_file w]
puts $channel "kind pin clock edge model_ns layout_ns difference_ns"
foreach row $checked {
  lassign $row kind pin clock edge value layout
  puts $channel [format "%s %s %s %s %.4f %.4f %+.4f" $kind $pin $clock $edge $value $layout [expr {$value - $layout}]]
}
foreach row $only_model {
  lassign $row kind pin clock edge value reason
  puts $channel [format "%s %s %s %s %.4f - model only (%s)" $kind $pin $clock $edge $value $reason]
}
foreach key $only_design {
  lassign $key kind pin clock edge
  puts $channel [format "%s %s %s %s - %.4f layout only" $kind $pin $clock $edge $design($key)]
}
close $channel

puts [format "%-6s %6s %-22s %-8s %-5s %9s %9s %9s %7s" kind arcs "worst pin" clock edge model layout diff limit]
foreach kind {setup hold late early} {
  set worst {}
  set count 0
  foreach row $checked {
    lassign $row row_kind pin clock edge value layout
    if {$row_kind ne $kind} {
      continue
    }
    incr count
    set difference [expr {$value - $layout}]
    set limit [expr {$limit_percent / 100.0 * $period($clock)}]
    if {abs($difference) > $limit} {
      incr failed
    }
    if {![llength $worst] || abs($difference) > abs([lindex $worst 6])} {
      set worst [list $pin $clock $edge $value $layout $limit $difference]
    }
  }
  if {!$count} {
    puts "$kind: no arc compared"
    incr failed
    continue
  }
  lassign $worst pin clock edge value layout limit difference
  puts [format "%-6s %6d %-22s %-8s %-5s %9.4f %9.4f %+9.4f %7.3f" $kind $count $pin $clock $edge $value $layout $difference $limit]
}

foreach row $only_model {
  lassign $row kind pin clock edge value reason
  puts [format "model only: %s %s %s %s %.4f ns (%s)" $kind $pin $clock $edge $value $reason]
}
foreach key $only_design {
  puts "layout only: $key [format %.4f $design($key)] ns"
}
if {[llength $skipped]} {
  puts "not compared: [llength $skipped] arcs of the clock pins ([lsort -unique [lmap entry $skipped {lindex $entry 1}]])"
}

set missing [expr {[llength $only_model] + [llength $only_design]}]
puts "model: [llength $checked] arcs compared, $failed over $limit_percent% of their clock's period, $missing on one side only"
puts "model: arcs in $report_file"
if {$failed || $missing} {
  puts "model: FAIL"
  exit 1
}
puts "model: PASS"
