# Reset assertion paths to registers

proc say {text} {
  puts "reset-assertion: $text"
}

proc fail {text} {
  say "FAIL, cannot check: $text"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Read the level, with its partitions' netlists where given
foreach lib [need RESET_ASSERTION_LIBS] {
  if {![file exists $lib]} {
    fail "no Liberty file $lib"
  }
  read_liberty $lib
}
foreach netlist [need RESET_ASSERTION_NETLISTS] {
  if {![file exists $netlist]} {
    fail "no netlist $netlist"
  }
  read_verilog $netlist
}
set top [need RESET_ASSERTION_TOP]
if {[catch {link_design $top} message]} {
  fail "link_design $top: $message"
}
say "read [join [need RESET_ASSERTION_NETLISTS] {, }] as $top"

# Hold scan and test mode off, as in functional mode
foreach port [need RESET_ASSERTION_HOLD] {
  set held [get_ports -quiet $port]
  if {![llength $held]} {
    fail "no port $port to hold low"
  }
  set_case_analysis 0 $held
}

# Follow the clear arcs, which the timer leaves out by default
set sta_preset_clear_arcs_enabled 1

# Sort the pins of a register cell by the checks and arcs of its first instance
proc cell_pins {instance} {
  set reference [get_property $instance ref_name]
  if {![info exists ::cell_pins($reference)]} {
    set pins [dict create clear {} data {} output {}]
    foreach edge [get_timing_edges -of_objects $instance] {
      set to [get_property [get_property [get_property $edge to_pin] liberty_port] name]
      set name [get_property $edge full_name]
      if {[string match "* recovery" $name] || [string match "* removal" $name]} {
        dict lappend pins clear $to
      } elseif {[string match "* setup" $name]} {
        if {[lsearch -exact $::scan_ports $to] < 0} {
          dict lappend pins data $to
        }
      } elseif {[string match "* Reg Set/Clr" $name] || [string match "* Reg Clk to Q" $name]} {
        dict lappend pins output $to
      }
    }
    foreach kind {clear data output} {
      dict set pins $kind [lsort -unique [dict get $pins $kind]]
    }
    set ::cell_pins($reference) $pins
  }
  return $::cell_pins($reference)
}

proc pin_of {instance port} {
  return [get_pins -of_objects $instance -filter "name == $port"]
}

proc port_of {pin} {
  return [get_property [get_property $pin liberty_port] name]
}

# Name a register without the suffix that synthesis adds
proc register_name {instance} {
  return [regsub {\$.*$} [get_full_name $instance] {}]
}

# Sort the registers. One with a live clear or preset pin holds state. One without holds data, such
# as a FIFO entry or a sample word: it is loaded before it is read, and what reads it is qualified
# by a register that holds state, which is judged itself. Data registers are left out, so that the
# check lists the state that a reset's assertion can spoil and not every word behind it.
set scan_ports [need RESET_ASSERTION_SCAN_PORTS]
set registers 0
set state_count 0
set gates 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  set name [get_full_name $instance]
  if {[get_property $instance liberty_cell] eq "NULL"} {
    fail "$name is an empty box of [get_property $instance ref_name]: give its netlist or its timing view"
  }
  if {[get_property $instance is_clock_gate]} {
    set kind($name) gate
    incr gates
    continue
  }
  if {![get_property $instance is_sequential] || [get_property $instance is_memory]
      || [get_property $instance is_macro]} {
    continue
  }
  incr registers
  set kind($name) data
  foreach port [dict get [cell_pins $instance] clear] {
    if {[sta::pin_sim_logic_value [pin_of $instance $port]] eq "X"} {
      set kind($name) state
    }
  }
  if {$kind($name) eq "state"} {
    incr state_count
  }
}
if {!$state_count} {
  fail "no register of $top has a live clear or preset pin"
}
say "$registers registers, $state_count with a live clear or preset pin, $gates clock gates"

# Map the drivers of nets that cross a module's edge to their loads. The fan-out query stops at
# that edge, while the timer's wires run flat across it.
set modules 0
foreach instance [get_cells -quiet -hierarchical * -filter "is_hierarchical == 1"] {
  incr modules
  foreach edge_pin [get_pins -of_objects $instance] {
    set net [get_nets -quiet -of_objects $edge_pin]
    if {![llength $net] || [info exists crossing_net([get_full_name $net])]} {
      continue
    }
    set crossing_net([get_full_name $net]) 1
    set leaves [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
    set leaves [concat $leaves [get_ports -quiet -of_objects $net]]
    foreach leaf $leaves {
      if {[get_property $leaf direction] eq "input" && ![get_property $leaf is_port]
          || [get_property $leaf direction] eq "output" && [get_property $leaf is_port]} {
        set wires [get_timing_edges -to $leaf]
      } else {
        set wires [get_timing_edges -from $leaf]
      }
      foreach wire $wires {
        lappend crossing([get_full_name [get_property $wire from_pin]]) [get_property $wire to_pin]
      }
    }
    if {![llength $leaves] && [llength [get_pins -of_objects $net]] > 1} {
      fail "net [get_full_name $net] joins modules with no cell or port between them"
    }
  }
}
if {$modules} {
  say "$modules module instances, [array size crossing] drivers of nets across their edges"
}

# A first stage must match the name pattern and feed a single register, scan pins aside
set first_stage_pattern [need RESET_ASSERTION_FIRST_STAGE]
proc first_stage {instance} {
  if {![string match $::first_stage_pattern [register_name $instance]]} {
    return 0
  }
  set loads {}
  foreach port [dict get [cell_pins $instance] output] {
    foreach wire [get_timing_edges -from [pin_of $instance $port]] {
      set load [get_property $wire to_pin]
      if {[get_property $load is_port]} {
        return 0
      }
      if {[lsearch -exact $::scan_ports [port_of $load]] < 0} {
        lappend loads [get_full_name [get_property $load instance]]
      }
    }
  }
  if {[llength [lsort -unique $loads]] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[info exists ::kind($load)] && $::kind($load) ne "gate"}]
}

# Name the registers that a path passes by their clear pins, and its end. The resets are active low,
# so the path starts at a fall.
proc path_text {reset end} {
  set paths [find_timing_paths -unconstrained -fall_from [get_ports $reset] -to $end -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    return "$reset -> [get_full_name $end] (the timer gives no path)"
  }
  set steps [list $reset]
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_property $pin instance]]
    if {[info exists ::kind($name)] && $::kind($name) ne "gate"
        && [lsearch -exact [dict get [cell_pins [get_cells $name]] clear] [port_of $pin]] >= 0} {
      lappend steps "[register_name [get_cells $name]] (clear)"
    }
  }
  lappend steps "[register_name [get_property $end instance]]/[port_of $end]"
  return [join $steps { -> }]
}

set found 0
foreach reset [need RESET_ASSERTION_RESETS] {
  set port [get_ports -quiet $reset]
  if {![llength $port]} {
    fail "no port $reset"
  }

  # Walk from the reset through logic to the registers that it clears, then on from their outputs
  array unset seen
  array unset cleared
  array unset reached
  set outputs {}
  set macros {}
  set blocks {}
  set todo [concat $port [lmap wire [get_timing_edges -from $port] {get_property $wire to_pin}]]
  while {[llength $todo]} {
    set next {}
    foreach pin [get_fanout -from $todo] {
      set pin_name [get_full_name $pin]
      if {[info exists seen($pin_name)]} {
        continue
      }
      set seen($pin_name) 1
      if {[info exists crossing($pin_name)]} {
        foreach load $crossing($pin_name) {
          if {![info exists seen([get_full_name $load])]} {
            lappend next $load
          }
        }
      }
      if {[get_property $pin is_port]} {
        if {[get_property $pin direction] ne "input"} {
          lappend outputs $pin_name
        }
        continue
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set instance [get_property $pin instance]
      set name [get_full_name $instance]
      if {[info exists kind($name)] && $kind($name) eq "gate"} {
        if {![get_property $pin is_clock]} {
          lappend reached($name) $pin
        }
      } elseif {[info exists kind($name)]} {
        set pins [cell_pins $instance]
        if {[lsearch -exact [dict get $pins clear] [port_of $pin]] >= 0} {
          if {![info exists cleared($name)]} {
            set cleared($name) 1
            foreach output [dict get $pins output] {
              lappend next [pin_of $instance $output]
            }
          }
        } elseif {[lsearch -exact [dict get $pins data] [port_of $pin]] >= 0} {
          lappend reached($name) $pin
        }
      } elseif {[get_property $instance is_memory] || [get_property $instance is_macro]} {
        lappend macros $name
      } elseif {![llength [get_timing_edges -from $pin]]
                && [llength [get_pins -of_objects $instance -filter "direction == output"]]} {
        lappend blocks $name
      }
    }
    set todo $next
  }
  set macros [lsort -unique $macros]
  set blocks [lsort -unique $blocks]
  if {![array size cleared] && ![llength $macros] && ![llength $blocks]} {
    fail "$reset clears no register and reaches no block"
  }

  # List each register that holds state, is not cleared by the reset and takes data from its
  # assertion, but for the first stage of a synchronizer, whose second stage waits for it to settle
  set listed 0
  set data 0
  set stages 0
  set both 0
  foreach name [lsort [array names reached]] {
    if {$kind($name) eq "gate"} {
      continue
    }
    if {[info exists cleared($name)]} {
      incr both
      continue
    }
    if {$kind($name) eq "data"} {
      incr data
      continue
    }
    if {[first_stage [get_cells $name]]} {
      incr stages
      continue
    }
    say "  $reset: [path_text $reset [lindex $reached($name) 0]]"
    incr listed
  }

  # List each clock gate whose enable the assertion reaches, where it clocks a register that holds
  # state and is not cleared
  foreach name [lsort [array names reached]] {
    if {$kind($name) ne "gate"} {
      continue
    }
    set kept 0
    foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      foreach end [get_fanout -from $output -endpoints_only] {
        if {[get_property $end is_port]} {
          continue
        }
        set clocked [get_full_name [get_property $end instance]]
        if {[info exists kind($clocked)] && $kind($clocked) eq "state" && ![info exists cleared($clocked)]} {
          incr kept
        }
      }
    }
    if {$kept} {
      say "  $reset: [path_text $reset [lindex $reached($name) 0]], a clock gate of $kept registers that it keeps"
      incr listed
    }
  }

  say "$reset clears [array size cleared] registers, and its assertion reaches the inputs of [array size reached]\
    registers and clock gates: $both that it clears, $data holding data, $stages synchronizer first stages,\
    $listed listed"
  if {[llength $macros]} {
    say "  $reset reaches [llength $macros] macros, which the macro reset check judges"
  }
  if {[llength $blocks]} {
    say "  $reset reaches [llength $blocks] blocks read without their netlist, which their own run judges:\
      [join $blocks {, }]"
  }
  set outputs [lsort -unique $outputs]
  if {[llength $outputs]} {
    say "  $reset reaches [llength $outputs] outputs, which a run on the level above judges"
  }
  incr found $listed
}

if {$found} {
  say "FAIL: $found registers or clock gates take data from a reset's assertion between edges but are not\
    cleared by it"
  exit 1
}
say "PASS"
exit 0
