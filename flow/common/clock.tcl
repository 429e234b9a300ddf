# Clock tree helpers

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

# Clock pins of the registers whose data input a memory output drives, through buffers
proc capture_clock_pins {inst} {
  set pins {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[[$load getMTerm] getName] eq "D"} {
        lappend pins [get_pins [$cell getName]/CLK]
      } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]] && [$load isInputSignal]} {
        lappend queue [[$cell findITerm X] getNet]
      }
    }
  }
  return $pins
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
proc hang_macro_clocks {detached lead radius fanout} {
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
