# Timing model rewrite

# Widest clock pulse that the layout asks at each clock port, by clock and polarity, as the width
# of the clock's waveform less the worst pulse width slack behind the port
proc port_pulse_widths {} {
  set widths {}
  sta::with_output_to_variable text {report_check_types -min_pulse_width -verbose -max_count 100000000 -digits 6}
  foreach block [lrange [split [string map [list "\nPin: " "\x01"] "\n$text"] "\x01"] 1 end] {
    set pin [lindex [split $block "\n"] 0]
    if {![regexp {clock (\S+) \((rise|fall) edge\)} $block -> clock edge]
        || ![regexp {required pulse width \((high|low)\)} $block -> polarity]
        || ![regexp {(-?[0-9.]+)\s+slack} $block -> slack]} {
      error "cannot read the pulse width check of $pin"
    }
    set period [get_property [get_clocks $clock] period]
    lassign [[lindex [get_clocks $clock] 0] waveform] rise fall
    set high [expr {[sta::time_sta_ui $fall] - [sta::time_sta_ui $rise]}]
    set width [expr {($polarity eq "high" ? $high : $period - $high) - $slack}]
    if {![dict exists $widths $clock $polarity] || $width > [dict get $widths $clock $polarity]} {
      dict set widths $clock $polarity $width
    }
  }
  return $widths
}

# The model writer leaves the clock reconvergence credit out of each clock pin's minimum pulse
# width, which sign-off takes, so the model asks a wider pulse than the layout needs by the derates'
# spread over the tree. Find that credit for each clock and polarity, timing the pulse width checks
# with and without it.
proc pulse_width_credits {} {
  sta::set_crpr_enabled 1
  set with [port_pulse_widths]
  sta::set_crpr_enabled 0
  set without [port_pulse_widths]
  sta::set_crpr_enabled 1
  set credits {}
  dict for {clock polarities} $without {
    dict for {polarity width} $polarities {
      if {![dict exists $with $clock $polarity]} {
        error "no pulse width check of $clock ($polarity) with the credit"
      }
      set credit [expr {[dict get $with $clock $polarity] - $width}]
      dict set credits $clock $polarity $credit
      puts [format "model: %s %s pulse width %.4f ns without the credit, %.4f ns with it" $clock $polarity $width [dict get $with $clock $polarity]]
    }

    # A polarity that no pin lists as its worse one takes the other's credit
    foreach {polarity other} {high low low high} {
      if {![dict exists $credits $clock $polarity]} {
        dict set credits $clock $polarity [dict get $credits $clock $other]
        puts "model: $clock $polarity pulse width takes the $other credit, as no pin lists it"
      }
    }
  }
  return $credits
}

# The model writer gives each output table the driver's total load as its index, the block's own
# wire on the output net included, and puts that wire on the pin as its capacitance. A timer that
# adds an output pin's capacitance to the net reads the right delay, while one that takes the index
# as the load outside the block reads it early by that wire. This rewrite makes the index the load
# outside the block, in every timer: it shifts each load index of an output pin down by the pin's
# capacitance, which is the first point of that index, and then gives the pin no capacitance.
# Each clock pin's minimum pulse width also gets the credit found above.
proc rewrite_model {written_file model_file credits} {
  set channel [open $written_file]
  set lines [split [read $channel] "\n"]
  close $channel

  # Collect the table templates
  set templates {}
  set name ""
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\S+)\)\s*\{} $line -> name]} {
      dict set templates $name {}
    } elseif {$name ne "" && [regexp {^\s*(variable_[12])\s*:\s*(\S+)\s*;} $line -> key value]} {
      dict set templates $name $key $value
    } elseif {$name ne "" && [regexp {^\s*(index_[12])\("([^"]*)"\);} $line -> key value]} {
      dict set templates $name $key [split $value ","]
    } elseif {[regexp {^\s*\}} $line]} {
      set name ""
    }
  }

  # Rewrite the output pins
  set out {}
  set pin ""
  set output 0
  set wire ""
  set pins 0
  set tables 0
  set pulses 0
  set pulse ""
  set clock_pin ""
  foreach line $lines {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)\s*\{} $line -> group name]} {
      set pin [expr {$group eq "pin" ? $name : ""}]
      set output 0
      set wire ""
      set pulse ""
      lappend out $line
      continue
    }
    if {$pin ne "" && [regexp {^\s*direction\s*:\s*(\S+)\s*;} $line -> direction]} {
      set output [expr {$direction eq "output"}]
      if {$output} {
        incr pins
      }
      lappend out $line
      continue
    }
    if {!$output} {
      if {[regexp {^\s*(timing)\(\)} $line]} {
        set pulse ""
      } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        set clock_pin $related
      } elseif {[regexp {^\s*timing_type\s*:\s*min_pulse_width\s*;} $line]} {
        if {![dict exists $credits $clock_pin]} {
          error "$model_file: pin $pin has a pulse width for $clock_pin, which has no credit"
        }
        set pulse $clock_pin
      } elseif {$pulse ne "" && [regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
        set polarity [dict get {rise high fall low} $edge]
      } elseif {$pulse ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent numbers]} {
        set credit [dict get $credits $pulse $polarity]
        set shifted [lmap value [split $numbers ,] {format %.5f [expr {$value + $credit}]}]
        lappend out "${indent}values(\"[join $shifted ,]\");"
        incr pulses
        continue
      }
      lappend out $line
      continue
    }

    # Keep the wire that the writer put on the pin, and give the pin none
    if {[regexp {^(\s*)(rise_capacitance|fall_capacitance)\s*:\s*(\S+)\s*;} $line -> indent key value]} {
      if {$key eq "rise_capacitance"} {
        set wire $value
      } elseif {abs($value - $wire) > 1e-6} {
        error "$model_file: pin $pin has rise and fall capacitance $wire and $value"
      }
      lappend out "$indent$key : 0.000000;"
      continue
    }
    if {[regexp {^(\s*)capacitance\s*:} $line -> indent]} {
      lappend out "${indent}capacitance : 0.0000;"
      continue
    }
    if {[regexp {^(\s*)(rise_capacitance_range|fall_capacitance_range)\s*\(} $line -> indent key]} {
      lappend out "$indent$key (0.000000, 0.000000);"
      continue
    }
    if {[regexp {^(\s*)max_capacitance\s*:\s*(\S+)\s*;} $line -> indent value]} {
      if {$wire eq ""} {
        error "$model_file: pin $pin has no rise_capacitance ahead of its limits"
      }
      lappend out [format "%smax_capacitance : %.5f;" $indent [expr {$value - $wire}]]
      continue
    }

    # Give each load-indexed table its own indices, the load index shifted by the wire
    if {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((\S+)\)\s*\{} $line -> indent kind template]} {
      lappend out $line
      if {$template eq "scalar"} {
        continue
      }
      if {![dict exists $templates $template]} {
        error "$model_file: pin $pin uses unknown template $template"
      }
      set shifted 0
      foreach key {1 2} {
        if {![dict exists $templates $template variable_$key]} {
          continue
        }
        set index [dict get $templates $template index_$key]
        if {[dict get $templates $template variable_$key] eq "total_output_net_capacitance"} {
          if {$wire eq ""} {
            error "$model_file: pin $pin has a table ahead of its capacitance"
          }
          set first [lindex $index 0]
          if {abs($first - $wire) > 5e-6} {
            error "$model_file: pin $pin $kind starts its load index at $first, not at its wire $wire"
          }
          set index [lmap point $index {format %.7g [expr {max(0.0, $point - $first)}]}]
          set shifted 1
        }
        lappend out "$indent  index_$key\(\"[join $index ,]\"\);"
      }
      if {!$shifted} {
        error "$model_file: pin $pin $kind table $template has no load index"
      }
      incr tables
      continue
    }
    lappend out $line
  }

  # Say in the model what was rewritten
  set note "/* Output pins: load index is the load outside the block, and the pin has no capacitance. Clock pins: minimum pulse width with the clock reconvergence credit. Reset pins carry no timing check. Rewritten from the writer's tables by flow/common/model_loads.tcl. */"
  set out [linsert $out 1 $note]
  set channel [open $model_file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "model: $pins output pins, $tables load-indexed tables shifted by their pin's wire, $pulses pulse width tables given the credit, in $model_file"
  if {!$pins || !$tables || !$pulses} {
    error "$model_file: no output or pulse width table was rewritten"
  }
}
