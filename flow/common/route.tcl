# Routing procedures

# Let hold repair use the delay cell, and bar it again afterwards
# Hold repair takes the delay cell alone, so the plain buffers are barred while it runs
proc allow_hold_cell {cell} {
  set_dont_use [get_lib_cells */sg13g2_buf_*]
  unset_dont_use [get_lib_cells */$cell]
}

proc bar_hold_cell {cell} {
  set_dont_use [get_lib_cells */$cell]
  unset_dont_use [get_lib_cells */sg13g2_buf_*]
}

# Fill cells of the kit's list
proc fill_cells {file} {
  set list [open $file]
  set cells [lsearch -all -inline -not [split [string trim [read $list]] "\n"] {}]
  close $list
  return $cells
}

# Worst slack over every scene of the session
proc worst_of_scenes {side} {
  set worst 1e9
  foreach scene $::scenes {
    set options [list -$side]
    if {[llength $::scenes] > 1} {
      lappend options -corner $scene
    }
    set worst [expr {min($worst, [worst_slack {*}$options])}]
  }
  return $worst
}

# Stop ahead of detailed routing while setup is missed by more than the floor at any scene
proc require_slack {floor} {
  set wns [worst_of_scenes max]
  if {$wns < $floor} {
    error "setup slack $wns ns is below $floor ns: timing is not near enough to route in detail"
  }
  puts "setup slack $wns ns, at or above $floor ns"
}

# Extract the routed wires at each corner of the session, as the final stage does, and time each
# scene on its own corner's wires. The open timer extracts, because the router's own extraction
# gives every scene one nominal result that can't be scaled to a corner.
proc extract_routed {name} {
  set layout $::build_dir/$name.def
  write_def $layout
  set timer openroad
  if {[info exists ::env(OPENROAD)]} {
    set timer $::env(OPENROAD)
  }
  foreach corner $::corners {
    set log $::build_dir/${name}_parasitics_$corner.log
    puts "parasitics: $name at the $corner corner"
    set command [list env LEVEL=$::design CORNER=$corner LAYOUT_DEF=$layout LAYOUT_SPEF=$::build_dir/$name.$corner.spef \
      $timer -exit -no_init $::flow_dir/common/parasitics.tcl]
    if {[catch {exec {*}$command > $log 2>@1}]} {
      error "extraction of $name at the $corner corner failed, see $log"
    }
  }
  foreach scene $::scenes {
    set corner [lindex [split $scene _] end]
    read_spef -corner $scene $::build_dir/$name.$corner.spef
  }
}

# Nets of the scan enable tree: the port's net and every net behind the buffers and inverters
# that it reaches
proc scan_enable_tree_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    return {}
  }
  set names {}
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $names [$net getName]]} {
      continue
    }
    dict set names [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $names
}

# Worst slew at clock pins, at pins of the scan enable tree and at other pins, over the pins that
# the timer checks against a slew limit
proc worst_slews {enable_nets options} {
  # Give the report as a whole command, because the open timer runs it at the global level
  set command [list report_check_types -max_slew {*}$options -max_count 100000000 -digits 4 -no_line_splits]
  sta::with_output_to_variable listing $command
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set worst {clock 0.0 enable 0.0 signal 0.0 clock_pin - enable_pin - signal_pin -}
  foreach line [split $listing "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin_name limit slew slack]} {
      continue
    }
    set kind signal
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin]} {
      # An open output, such as a spare cell's, has no net, which the database gives as NULL
      set net [get_nets -quiet -of_objects $pin]
      if {[llength [get_property $pin clocks]]} {
        set kind clock
      } elseif {[llength $net] && $net ne "NULL" && [dict exists $enable_nets [get_name $net]]} {
        set kind enable
      }
    } elseif {[dict exists $clock_ports $pin_name]} {
      set kind clock
    } elseif {[dict exists $enable_nets $pin_name]} {
      set kind enable
    }
    if {$slew > [dict get $worst $kind]} {
      dict set worst $kind $slew
      dict set worst ${kind}_pin $pin_name
    }
  }
  return $worst
}

# Write the worst slews and the worst setup and hold slack at each scene, for the comparison with
# sign-off
proc report_correlation {name} {
  set enable_nets [scan_enable_tree_nets scan_en]
  set out [open $::build_dir/$name.correlation w]
  puts $out [format "%-12s %9s %9s %9s %9s %9s" scene clock enable signal setup hold]
  set pins {}
  foreach scene $::scenes {
    release_case_ports
    set options {}
    if {[llength $::scenes] > 1} {
      set options [list -scenes $scene]
      set_mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
    }
    set worst [worst_slews $enable_nets $options]
    hold_case_ports
    set corner {}
    if {[llength $::scenes] > 1} {
      set corner [list -corner $scene]
    }
    puts $out [format "%-12s %9.4f %9.4f %9.4f %9.4f %9.4f" $scene [dict get $worst clock] [dict get $worst enable] \
      [dict get $worst signal] [worst_slack -max {*}$corner] [worst_slack -min {*}$corner]]
    lappend pins "$scene [dict get $worst clock_pin] [dict get $worst enable_pin] [dict get $worst signal_pin]"
  }
  puts $out "worst pins:\n[join $pins \n]"
  close $out
  if {[llength $::modes]} {
    set_mode [lindex $::modes 0]
  }
  set file [open $::build_dir/$name.correlation]
  puts "correlation figures of $name:\n[read -nonewline $file]"
  close $file
}

# Case analysis on ports in each mode's constraints, or in the one set of a session without
# modes: mode, line and the ports it names
proc case_port_lines {} {
  set sources $::modes
  if {![llength $sources]} {
    set sources [list {} $::env(SDC)]
  }
  set lines {}
  foreach {mode file} $sources {
    set sdc [open $file]
    foreach line [split [read $sdc] "\n"] {
      if {[regexp {^set_case_analysis\s+\S+\s+(\[get_ports .*\])\s*$} $line -> ports]} {
        lappend lines $mode $line $ports
      }
    }
    close $sdc
  }
  return $lines
}

# Lift the case analysis on ports while slews are repaired or measured, and put it back after.
# The router's timer gives a net that case analysis holds no slew at its driver, where sign-off's
# timer computes one, so the scan enable tree showed a tenth of the slew that sign-off reads.
proc release_case_ports {} {
  foreach {mode line ports} [case_port_lines] {
    if {$mode ne ""} {
      set_mode $mode
    }
    unset_case_analysis [subst $ports]
  }
  if {[llength $::modes]} {
    set_mode [lindex $::modes 0]
  }
}

proc hold_case_ports {} {
  foreach {mode line ports} [case_port_lines] {
    if {$mode ne ""} {
      set_mode $mode
    }
    eval $line
  }
  if {[llength $::modes]} {
    set_mode [lindex $::modes 0]
  }
}

# Whether any corner misses setup or hold, or a net breaks a slew or fanout limit. Loads are left
# out, since the memories' Liberty gives their outputs a limit of 6.4e-14 pF that no wire meets.
proc timing_missed {} {
  if {[worst_of_scenes max] < 0.0 || [worst_of_scenes min] < 0.0} {
    return 1
  }
  release_case_ports
  set count 0
  foreach kind {slew fanout} {
    incr count [sta::max_${kind}_violation_count]
  }
  hold_case_ports
  return [expr {$count > 0}]
}

# Put a diode beside each input pin of the partitions and beside each gate input that a partition
# drives. The partitions' abstract carries antenna areas for their own side only, so the top's
# wires into them, and wires from them whose driver sits inside, are protected here.
proc protect_partition_pins {master diode} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set loads {}
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend loads $load
          }
        }
      }
      foreach load $loads {
        set box [$load getBBox]
        set name "partition_diode_$count"
        set cell [odb::dbInst_create $block $diode_master $name]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr count
      }
    }
  }
  puts "antenna: $count diodes beside the partitions' pins and the gates they drive"
}

# Stop while the global routes leave any gcell edge over capacity. The router writes the crowded
# edges to its congestion report, and no report is written for a route without overflow.
# Drop the congestion markers of earlier routes, which a route without overflow leaves in place
# and writes to its own report
proc clear_congestion_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc require_no_overflow {report {tolerated 0}} {
  set edges 0
  if {[file exists $report]} {
    set file [open $report]
    set edges [regexp -all {violation type} [read $file]]
    close $file
  }
  if {$edges > $tolerated} {
    error "global routing leaves $edges gcell edges over capacity, listed in $report"
  }
  if {$edges > 0} {
    puts "global routing leaves $edges gcell edges over the adjusted capacity, $tolerated tolerated, listed in $report"
  } else {
    puts "global routing leaves no gcell edge over capacity"
  }
}

# Put a diode beside each sink of the nets whose global route runs over a macro on Metal5 or
# above. No cell site lies under such a run, so antenna repair can't break it there, and the run
# can be long enough to break the rule at a plain gate input.
proc protect_over_macro_sinks {partition diode} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $partition} {
      lappend macros [$inst getBBox]
    }
  }
  set nets 0
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set over 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] < 5} {
        continue
      }
      set box [$guide getBox]
      foreach macro $macros {
        if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax] && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
          set over 1
          break
        }
      }
      if {$over} {
        break
      }
    }
    if {!$over} {
      continue
    }
    incr nets
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] in [list $partition $diode]} {
        continue
      }
      set box [$load getBBox]
      set cell [odb::dbInst_create $block $diode_master "macro_route_diode_$count"]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr count
    }
  }
  puts "antenna: $count diodes at the sinks of $nets nets routed over macros"
}

# Put a diode beside each gate input that a signal input port drives. A port brings no diffusion
# into the block, so the wire from the pin is guarded by diodes alone, and the strict antenna
# check found such nets near the limit that antenna repair had passed.
proc protect_port_inputs {partition diode} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] in [list $partition $diode]} {
        continue
      }
      set box [$load getBBox]
      set cell [odb::dbInst_create $block $diode_master "port_diode_$count"]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr count
    }
  }
  puts "antenna: $count diodes beside the gates that input ports drive"
}
