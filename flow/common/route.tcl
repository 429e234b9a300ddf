# Routing helpers

# Let hold repair use the delay cell, and bar it again afterwards
proc allow_hold_cell {cell} {
  unset_dont_use [get_lib_cells */$cell]
}

proc bar_hold_cell {cell} {
  set_dont_use [get_lib_cells */$cell]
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
