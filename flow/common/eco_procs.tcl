# ECO procedures on a routed database

set eco_block [ord::get_db_block]
set eco_cells {}
set eco_nets {}
set eco_touched {}

# Instance of a given name, which must exist
proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Net on one pin of an instance, which must be connected
proc eco_pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

# Loads of a net, as instance/pin names
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_touched [$net getName]] < 0} {
    lappend ::eco_touched [$net getName]
  }
}

# Add a cell: name, master, pin-to-net pairs. The output net is made here and returned.
proc eco_add_cell {name master connections output} {
  set inst [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot add $name ($master)"
  }
  lappend ::eco_cells $name
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  set out [odb::dbNet_create $::eco_block ${name}_out]
  [$inst findITerm $output] connect $out
  lappend ::eco_nets [$out getName]
  eco_touch $out
  puts "eco: added $name ($master)"
  return $out
}

# Move one pin to another net
proc eco_reconnect {inst_name pin net} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    eco_touch $old
  }
  $iterm connect $net
  eco_touch $net
  puts "eco: $inst_name/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}

# Move every load of a net, except the given instances, to another net
proc eco_move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $keep [[$iterm getInst] getName]] >= 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  eco_touch $from
  eco_touch $to
  puts "eco: moved $moved loads of [$from getName] to [$to getName]"
  return $moved
}

# Output net of each buffer or inverter that a net drives
proc eco_repeated {net kind} {
  set outputs {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match sg13g2_${kind}_* $master]} {
      set output [[[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend outputs $output
      }
    }
  }
  return $outputs
}

# A net of the same value with fewer loads than the limit: the net itself, a buffered copy or the
# output of an inverter pair
proc eco_copy_with_room {net limit} {
  set candidates [list $net {*}[eco_repeated $net buf]]
  foreach inverted [eco_repeated $net inv] {
    lappend candidates {*}[eco_repeated $inverted inv]
  }
  foreach candidate $candidates {
    if {[llength [eco_loads $candidate]] < $limit} {
      return $candidate
    }
  }
  error "eco: no copy of [$net getName] with fewer than $limit loads"
}

# The net that a chain of buffers starts from
proc eco_unbuffered {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Registers in the fan-in cone of a net, as instance names, through at most depth cells
proc eco_cone_registers {net depth} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return {}
  }
  set master [[$driver getMaster] getName]
  if {[string match *df* $master] || $depth == 0} {
    return [list [$driver getName]]
  }
  set found {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach name [eco_cone_registers [$iterm getNet] [expr {$depth - 1}]] {
        if {[lsearch -exact $found $name] < 0} {
          lappend found $name
        }
      }
    }
  }
  return [lsort $found]
}

# Centre of the pins on a cell's nets, other than its own
proc eco_pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} {
        continue
      }
      set box [[$other getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Fillers of the database, as name, master, x, y and orientation
proc eco_fillers {} {
  set fillers {}
  foreach inst [$::eco_block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $fillers
}

# Place the new cells in the free sites nearest the pins they join. Every other cell is locked while
# the legaliser runs, and the fillers go back in place except those that a new cell overlaps.
proc eco_place {names} {
  set fillers [eco_fillers]
  remove_fillers
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[lsearch -exact $names [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name $names {
    set inst [eco_inst $name]
    $inst setLocation {*}[eco_pin_centre $inst]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Put back the fillers that no new cell overlaps
  set boxes {}
  foreach name $names {
    set box [[eco_inst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "eco: $name at [microns [$box xMin]] [microns [$box yMin]]"
  }
  set removed 0
  foreach filler $fillers {
    lassign $filler name master x y orient
    set master [[ord::get_db] findMaster $master]
    set width [$master getWidth]
    set height [$master getHeight]
    set overlapped 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
        set overlapped 1
      }
    }
    if {$overlapped} {
      puts "eco: filler $name removed"
      incr removed
      continue
    }
    set inst [odb::dbInst_create $::eco_block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $fillers] fillers, $removed removed"
}

# Repair slew, capacitance, fanout and hold on the ECO's own nets, on the extracted wires of the
# first route. Every other signal net is held for the repair, and the cells that it adds are placed
# like the ECO's own and routed in a second round.
proc eco_repair {hold_margin hold_cell drc_report} {
  set first_round $::eco_touched
  global_route -start_incremental
  set held {}
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $::eco_touched [$net getName]] < 0 && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$::eco_block getInsts] {
    if {[lsearch -exact $::eco_cells [$inst getName]] < 0 && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set before {}
  foreach inst [$::eco_block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_design
  allow_hold_cell $hold_cell
  repair_timing -hold -hold_margin $hold_margin
  bar_hold_cell $hold_cell
  foreach object $held {
    $object setDoNotTouch 0
  }

  # Take in the cells and nets that the repair added, and every net whose wires it took away
  set ::eco_touched {}
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      eco_touch $net
    }
  }
  set added {}
  foreach inst [$::eco_block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
      lappend ::eco_cells [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          eco_touch [$iterm getNet]
        }
      }
    }
  }
  puts "eco: repair added [llength $added] cells: $added"
  puts "eco: repair changed [llength $::eco_touched] nets: $::eco_touched"
  if {[llength $::eco_touched]} {
    if {[llength $added]} {
      eco_place $added
    }
    eco_check_fanout $::clock_fanout
    eco_route $drc_report
    extract_routed
  } else {
    global_route -end_incremental
  }
  foreach name $first_round {
    eco_touch [$::eco_block findNet $name]
  }
}

# Fanout of every touched net against the cells' limit, ahead of routing
proc eco_check_fanout {limit} {
  set over 0
  foreach name $::eco_touched {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [eco_loads $net]]
    puts [format "eco: fanout %3d  %s" $loads $name]
    if {$loads > $limit} {
      incr over
    }
  }
  if {$over} {
    error "eco: $over touched nets drive more than $limit loads"
  }
}

# Route the touched nets again: their old wires go, and the router joins their pins anew
proc eco_route {drc_report} {
  foreach name $::eco_touched {
    set net [$::eco_block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
  global_connect
  check_placement
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement [fill_cells $::kit_dir/fill_cells.txt]
  global_connect
  check_placement
}

# Worst setup and hold slack of the paths through the new cells, at every scene
proc eco_report_paths {} {
  foreach name $::eco_cells {
    set pins [get_pins -quiet $name/*]
    if {![llength $pins]} {
      continue
    }
    foreach scene $::scenes {
      set options {}
      if {[llength $::scenes] > 1} {
        set options [list -corner $scene]
      }
      foreach side {max min} {
        set path [find_timing_paths -through $pins -path_delay $side {*}$options]
        if {[llength $path]} {
          puts [format "eco: %-28s %-12s %s slack %.3f ns" $name $scene $side [get_property [lindex $path 0] slack]]
        }
      }
    }
  }
}
