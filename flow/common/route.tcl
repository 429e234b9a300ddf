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

# Extract the routed wires with the platform's rules and hand them to the timer
proc extract_routed {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
}

# Whether any corner misses setup or hold, or a net breaks a slew or fanout limit. Loads are left
# out, since the memories' Liberty gives their outputs a limit of 6.4e-14 pF that no wire meets.
proc timing_missed {} {
  if {[worst_of_scenes max] < 0.0 || [worst_of_scenes min] < 0.0} {
    return 1
  }
  foreach kind {slew fanout} {
    if {[sta::max_${kind}_violation_count] > 0} {
      return 1
    }
  }
  return 0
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
