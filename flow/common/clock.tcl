# Clock tree procedures

# Clock cells of the kit's list, buffers alone, so that every tap of a tree keeps the clock's polarity
proc clock_buffers {file} {
  set cells {}
  set list [open $file]
  foreach name [split [read $list] "\n"] {
    if {[string match sg13g2_buf_* $name]} {
      lappend cells $name
    }
  }
  close $list
  if {![llength $cells]} {
    error "no clock buffers in $file"
  }
  return $cells
}

# Take the clock pins of the named memories off their nets, and return {instance pin net} of each
proc detach_macro_clocks {masters pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no clock"
    }
    lappend detached [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
  puts "clock: [llength $detached] memory clock pins taken off the tree"
  return $detached
}

proc pin_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  if {$rise eq "" || $rise eq "INF" || $rise eq "-INF"} {
    return ""
  }
  return $rise
}

# Clock pins of the registers whose data input a memory output drives, through up to three
# levels of logic, so that a register that takes the output through its enable logic counts
proc capture_clock_pins {inst} {
  set pins {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      set master [$cell getMaster]
      if {[[$load getMTerm] getName] eq "D"} {
        lappend pins [get_pins [$cell getName]/CLK]
      } elseif {$depth < 3 && ![$master isSequential] && ![$master isBlock] && ![dict exists $seen [$cell getName]]} {
        dict set seen [$cell getName] 1
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Outputs of the buffers in a clock's tree from its root net down, without passing a clock gate
proc tree_taps {net_name} {
  set block [ord::get_db_block]
  set taps {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend taps [list $inst $output]
        lappend queue $output
      }
    }
  }
  return $taps
}

# Join each memory's clock pin to the tree net, near the memory, whose arrival lies the lead ahead
# of the mean arrival at the registers that capture its reads. Nets that drive more than the
# given fanout are passed over.
proc hang_macro_clocks {detached lead radius fanout {driver {}} {reach 0}} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry name pin root
    set inst [$block findInst $name]
    set captures [capture_clock_pins $inst]
    set arrivals {}
    foreach capture $captures {
      set arrival [pin_arrival $capture]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      error "$name: no timed register captures its reads"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$mean - $lead}]
    set pin_box [[$inst findITerm $pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Pick the nearest tap within a tenth of a nanosecond of the best arrival in reach
    set candidates {}
    foreach tap [tree_taps $root] {
      lassign $tap buffer net
      if {[llength [$net getITerms]] - 1 > $fanout} {
        continue
      }
      set box [$buffer getBBox]
      set distance [expr {(abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)) / 1000.0}]
      if {$distance > $radius} {
        continue
      }
      set arrival [pin_arrival [get_pins [$buffer getName]/X]]
      if {$arrival eq ""} {
        continue
      }
      lappend candidates [list [expr {abs($arrival - $target)}] $distance $net $arrival]
    }
    if {![llength $candidates]} {
      error "$name: no tree net of $root within $radius um of its clock pin"
    }
    set best [lindex [lsort -real -index 0 $candidates] 0 0]
    set near {}
    foreach candidate $candidates {
      if {[lindex $candidate 0] <= $best + 0.1} {
        lappend near $candidate
      }
    }
    lassign [lindex [lsort -real -index 1 $near] 0] error distance net arrival
    [$inst findITerm $pin] connect $net
    puts [format "clock: %s/%s on %s, %.0f um away, tap at %.3f ns, registers at %.3f ns (%d)" \
      $name $pin [$net getName] $distance $arrival $mean [llength $arrivals]]

    # Drive a far pin from a buffer of its own at the tap, so that the long wire keeps a sharp edge
    if {$driver ne {} && $distance > $reach} {
      set tap_box [[[$net getFirstOutput] getInst] getBBox]
      set location [list [microns [$tap_box xMin]] [microns [$tap_box yMin]]]
      set label [string map {. _} $name]_clock
      insert_buffer -buffer_cell $driver -load_pins [get_pins $name/$pin] -location $location \
        -buffer_name ${label}_driver -net_name $label
      puts "clock: $name/$pin driven by its own $driver at the tap"
    }
  }
}

# Report each memory clock pin's arrival against the registers that capture its reads
proc report_macro_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry name pin
    set arrivals {}
    foreach capture [capture_clock_pins [$block findInst $name]] {
      set arrival [pin_arrival $capture]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set arrival [pin_arrival [get_pins $name/$pin]]
    puts [format "clock: %s/%s at %.3f ns, %.3f ns ahead of its capture registers" $name $pin $arrival [expr {$mean - $arrival}]]
  }
}

# Early and late rising arrival at a pin for one clock, at one corner of the session
proc corner_arrival {pin clock corner} {
  set scene {}
  if {[llength $::corners] > 1} {
    set scene [list -scene $corner]
  }
  sta::with_output_to_variable report [list report_arrival {*}$scene -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late] && [string is double -strict $early]} {
    return [list $early $late]
  }
  return {}
}

# Early and late arrivals at the clock pins of the registers of one clock, memories and blocks left out
proc register_clock_arrivals {clock corner} {
  set early {}
  set late {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [corner_arrival $pin $clock $corner]
    if {[llength $arrival]} {
      lappend early [lindex $arrival 0]
      lappend late [lindex $arrival 1]
    }
  }
  return [list $early $late]
}

# Spread of a clock at one corner over the registers of the top and of its partitions, each
# partition's from its pin arrival and the latency file written with its timing view
proc report_block_clock {clock corner master latency_file} {
  lassign [register_clock_arrivals $clock $corner] early late
  set low 1e9
  set high -1e9
  if {[llength $early]} {
    set low [tcl::mathfunc::min {*}$early]
    set high [tcl::mathfunc::max {*}$late]
    puts [format "clock: %s at %s, %d top registers from %.3f to %.3f ns" $clock $corner [llength $early] $low $high]
  }
  set inside {}
  set latency [open $latency_file]
  foreach line [split [read $latency] "\n"] {
    if {[llength $line] == 3} {
      dict set inside [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $latency
  lassign [dict get $inside $clock] inside_early inside_late
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set arrival [corner_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $clock $corner]
      if {![llength $arrival]} {
        continue
      }
      set first [expr {[lindex $arrival 0] + $inside_early}]
      set last [expr {[lindex $arrival 1] + $inside_late}]
      puts [format "clock: %s at %s, registers of %s from %.3f to %.3f ns" $clock $corner [$inst getName] $first $last]
      set low [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
    }
  }
  puts [format "clock: %s at %s spreads over %.3f ns in the block" $clock $corner [expr {$high - $low}]]
  return [expr {$high - $low}]
}

# Add a placed clock buffer driven by a net, and return the net that it drives
proc add_clock_buffer {input x y master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

# Split the loads of a clock port that drives more than the fanout limit into groups by x, each
# behind a buffer at its centre. The tree builder hangs a small tree's leaf buffers on the port.
proc buffer_clock_root {port master fanout} {
  set input [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach load [$input getITerms] {
    set box [$load getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $load]
  }
  set count [llength $loads]
  if {$count <= $fanout} {
    return
  }
  set groups [expr {($count + $fanout - 1) / $fanout}]
  if {$groups > $fanout} {
    error "$port drives $count pins, more than one level of $fanout buffers can take"
  }
  set loads [lsort -integer -index 0 $loads]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [microns [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]]
    set y [microns [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]]
    set output [add_clock_buffer $input $x $y $master ${port}_root_$group]
    foreach member $members {
      set load [lindex $member 2]
      $load disconnect
      $load connect $output
    }
  }
  puts "clock: $port drove $count pins, now $groups buffers ($master) of at most $size"
}

# Build a balanced tree along a line of sinks ({x iterm} each, sorted by x) from a buffer at x.
# Each half of the sinks is reached through a repeater halfway to its own centre, so every sink
# sits at the same wire length and buffer count from the root when the sinks are evenly spaced.
proc line_tree {input x sinks y master name} {
  set output [add_clock_buffer $input $x $y $master $name]
  if {[llength $sinks] <= 2} {
    foreach sink $sinks {
      set iterm [lindex $sink 1]
      $iterm disconnect
      $iterm connect $output
    }
    return
  }
  set half [expr {[llength $sinks] / 2}]
  set index 0
  foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
    set centre [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    set repeated [add_clock_buffer $output [expr {($x + $centre) / 2.0}] $y $master ${name}_${index}_repeater]
    line_tree $repeated $centre $part $y $master ${name}_$index
    incr index
  }
}

# Clock pins of a port's net on the partitions, with their x in microns, sorted west to east
proc partition_clock_sinks {port master} {
  set sinks {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $master} {
      set box [$iterm getBBox]
      lappend sinks [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm]
    }
  }
  return [lsort -real -index 0 $sinks]
}
