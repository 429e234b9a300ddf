# Stage figures

# Write utilization, cell counts, hold-cell share and slack at each scene of the session. Hold
# cells are the delay cells and the buffers that hold repair names hold*.
proc report_stage {name {parasitics placement}} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match sg13g2_dlygate* [$master getName]] || [string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
      }
    }
  }
  lassign [core_box] x0 y0 x1 y1
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }

  set out [open $::build_dir/$name.metrics w]
  puts $out "cells $cells"
  puts $out "macros $macros"
  puts $out "cell_area_um2 [format %.1f $cell_area]"
  puts $out "macro_area_um2 [format %.1f $macro_area]"
  puts $out "core_area_um2 [format %.1f $core_area]"
  puts $out "utilization_pct [format %.2f $utilization]"
  puts $out "hold_cell_area_pct [format %.3f [expr {100.0 * $hold_area / $cell_area}]]"
  puts $out "parasitics $parasitics"
  set line "$name: $cells cells, $macros macros, utilization [format %.2f $utilization]%,\
    hold cells [format %.2f [expr {100.0 * $hold_area / $cell_area}]]% of cell area"
  foreach corner $::scenes {
    set scene {}
    if {[llength $::scenes] > 1} {
      set scene [list -corner $corner]
    }
    set wns [worst_slack -max {*}$scene]
    set tns [total_negative_slack -max {*}$scene]
    set hold_wns [worst_slack -min {*}$scene]
    set hold_tns [total_negative_slack -min {*}$scene]
    foreach {key value} [list wns $wns tns $tns hold_wns $hold_wns hold_tns $hold_tns] {
      puts $out "${key}_${corner}_ns [format %.3f $value]"
    }
    append line "\n  $corner: WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns,\
      hold WNS [format %.3f $hold_wns] ns, hold TNS [format %.3f $hold_tns] ns"
  }
  close $out
  puts $line

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::build_dir/$name.timing.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::build_dir/$name.hold.rpt
  report_design_area
  report_layout_checks $name [expr {$parasitics eq "extracted"}]
}

# Layout checks

# Whether any of a wire's boxes touches a pin's box
proc wire_touches {boxes pin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 <= [$pin xMax] && $x1 >= [$pin xMin] && $y0 <= [$pin yMax] && $y1 >= [$pin yMin]} {
      return 1
    }
  }
  return 0
}

# Write what the layout check reads: the constraint gaps of each mode, supply pins off their nets,
# the supply nets' grid, illegal cells and macros, and on routed stages the nets and pins that no
# wire reaches. Each fault is listed after the counts, up to a hundred of a kind.
proc report_layout_checks {name routed} {
  set block [ord::get_db_block]
  set faults {}

  # Check the constraints of each mode
  set modes [dict keys $::modes]
  if {![llength $modes]} {
    set modes func
  }
  set bounded {}
  foreach mode $modes {
    set scenes {}
    if {[llength $::modes]} {
      set_mode $mode
      set scenes [list -scenes $::corners]
      if {$mode ne [lindex $modes 0]} {
        set scenes [list -scenes [lmap corner $::corners {string cat ${mode}_ $corner}]]
      }
    }
    set file $::build_dir/$name.setup_$mode.rpt
    check_setup -verbose > $file

    # Find the listed endpoints that a path delay bounds, such as a reset from its port, which
    # the check counts as unconstrained because no clock reaches them
    set listing [open $file]
    set endpoints {}
    set inside 0
    foreach line [split [read $listing] "\n"] {
      if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
        set inside 1
      } elseif {$inside && [string match "  *" $line]} {
        lappend endpoints [string trim $line]
      } else {
        set inside 0
      }
    }
    close $listing
    foreach endpoint $endpoints {
      set object [get_pins -quiet $endpoint]
      if {![llength $object]} {
        set object [get_ports -quiet $endpoint]
      }
      if {![llength $object]} {
        continue
      }
      sta::with_output_to_variable paths {report_checks -to $object -path_delay max {*}$scenes -format end}
      if {[regexp {\((MET|VIOLATED)\)} $paths]} {
        lappend bounded $mode $endpoint
      }
    }
  }
  if {[llength $::modes]} {
    set_mode [lindex $modes 0]
  }

  # Find supply pins that no supply net joins
  set supply_open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr supply_open
        lappend faults supply "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  # Check that each supply net is in one piece
  set grids {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName]}]} {
      lappend grids [$net getName] broken
      lappend faults grid "[$net getName] is not in one piece"
    } else {
      lappend grids [$net getName] joined
    }
  }

  # Check the placement of the cells
  set placement_file $::build_dir/$name.placement.rpt
  file delete $placement_file
  set placement legal
  if {[catch {check_placement -verbose -report_file_name $placement_file} message]} {
    set placement illegal
    lappend faults placement $message
  }

  # Check each macro: placed, inside the die, unrotated, on the grid and clear of the others
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  set step 1
  if {[$tech hasManufacturingGrid]} {
    set step [$tech getManufacturingGrid]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set macro_faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set reasons {}
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend reasons "is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend reasons "reaches outside the die"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend reasons "is turned [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $step || $y % $step} {
      lappend reasons "lies off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        lappend reasons "overlaps [$other getName]"
      }
    }
    if {[llength $reasons]} {
      incr macro_faults
      lappend faults macro "[$inst getName] [join $reasons {, }]"
    }
  }

  # Find signal nets with no wire, and pins that no wire of their net touches
  set signal_nets 0
  set unrouted 0
  set unreached 0
  if {$routed} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
      }
      incr signal_nets
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        incr unrouted
        lappend faults unrouted [$net getName]
        continue
      }
      set boxes {}
      $shapes begin $wire
      while {[$shapes next $shape]} {
        set box [$shape getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach iterm [$net getITerms] {
        if {![wire_touches $boxes [$iterm getBBox]]} {
          incr unreached
          lappend faults unreached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        if {![wire_touches $boxes [$bterm getBBox]]} {
          incr unreached
          lappend faults unreached "port [$bterm getName] on [$net getName]"
        }
      }
    }
  }

  # Write the counts, then the faults
  set out [open $::build_dir/$name.checks w]
  puts $out "stage $name"
  puts $out "modes $modes"
  foreach {mode endpoint} $bounded {
    puts $out "bounded $mode $endpoint"
  }
  puts $out "supply_pins_open $supply_open"
  foreach {net state} $grids {
    puts $out "grid $net $state"
  }
  puts $out "placement $placement"
  puts $out "macros [llength $macros]"
  puts $out "macro_faults $macro_faults"
  if {$routed} {
    puts $out "signal_nets $signal_nets"
    puts $out "nets_unrouted $unrouted"
    puts $out "pins_unreached $unreached"
  }
  set listed {}
  foreach {kind text} $faults {
    dict incr listed $kind
    if {[dict get $listed $kind] <= 100} {
      puts $out "fault $kind $text"
    }
  }
  close $out
  puts "$name: $supply_open supply pins open, placement $placement, $macro_faults of [llength $macros] macros faulty,\
    [expr {$routed ? "$unrouted of $signal_nets nets unrouted, $unreached pins unreached" : "not routed"}]"
}
