# Output loads of a timing model

# The model writer gives each output table the driver's total load as its index, the block's own
# wire on the output net included, and puts that wire on the pin as its capacitance. A timer that
# adds an output pin's capacitance to the net reads the right delay, while one that takes the index
# as the load outside the block reads it early by that wire. This rewrite makes the index the load
# outside the block, in every timer: it shifts each load index of an output pin down by the pin's
# capacitance, which is the first point of that index, and then gives the pin no capacitance.
proc reindex_output_loads {written_file model_file} {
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
  foreach line $lines {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)\s*\{} $line -> group name]} {
      set pin [expr {$group eq "pin" ? $name : ""}]
      set output 0
      set wire ""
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
  set note "/* Output pins: load index is the load outside the block, and the pin has no capacitance (flow/common/model_loads.tcl rewrote the writer's tables). Reset pins carry no timing check. */"
  set out [linsert $out 1 $note]
  set channel [open $model_file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "model: $pins output pins, $tables load-indexed tables shifted by their pin's wire, in $model_file"
  if {!$pins || !$tables} {
    error "$model_file: no output table was rewritten"
  }
}
