# Partition metal-only ECO: the skip flag's exemption on spare cells

source [file join [file dirname [info script]] .. flow common setup.tcl]
source $flow_dir/fpv_chain/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/report.tcl

read_memories $bank_master
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
source $flow_dir/common/eco_procs.tcl

# One instance whose name matches a pattern
proc find_one {pattern} {
  set found {}
  foreach inst [$::eco_block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driver"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open"
  }
  return $net
}

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "eco: $message"
  }
}

# Find the skip flag's set term
# The flag's next state is NAND2(set, keep): set = O21AI(A1 flush, A2 count at zero, B1 missed
# strobe), keep = NAND3(not flush, flag, not skip_pop). The count's zero test on A2 is replaced.
set skip [find_one {u_timeline.skip$*}]
set skip_next [driver_of [pin_net $skip D]]
require {[master_of $skip_next] eq "sg13g2_nand2_1"} "the flag's next state is not a NAND2"
set set_term {}
set keep_term {}
foreach pin {A B} {
  set gate [driver_of [pin_net $skip_next $pin]]
  switch [master_of $gate] {
    sg13g2_o21ai_1 { set set_term $gate }
    sg13g2_nand3_1 { set keep_term $gate }
  }
}
require {$set_term ne "" && $keep_term ne ""} "the flag's set and keep terms are not where expected"

set missed [find_one {u_timeline.missed$*}]
require {[pin_net $set_term B1] eq [pin_net $missed D]} "the set term's B1 is not the missed strobe"
set count_zero [pin_net $set_term A2]
set count_registers [eco_cone_registers $count_zero 16]
require {[llength $count_registers] == 14 && [llength [lsearch -all -inline $count_registers {u_timeline.skip_left*}]] == 14} \
  "the set term's A2 reads $count_registers, not the 14 bits of the count"

# The keep term's inputs are the flag, not flush (ahead of the set term's inverter) and not skip_pop
set flag [pin_net $skip Q]
set not_flush [pin_net [driver_of [pin_net $set_term A1]] A]
set not_skip_pop {}
foreach pin {A B C} {
  set net [pin_net $keep_term $pin]
  if {$net ne $flag && $net ne $not_flush} {
    set not_skip_pop $net
  }
}
require {$not_skip_pop ne ""} "no skip_pop input on the keep term"
set pop_registers [eco_cone_registers $not_skip_pop 3]
foreach name {u_timeline.drop* u_timeline.in_round* u_timeline.skip$*} {
  require {[llength [lsearch -all -inline $pop_registers $name]] == 1} "skip_pop does not read $name"
}
require {[eco_cone_registers $not_flush 3] eq [list [[find_one {u_queue.flush$*}] getName]]} \
  "[$not_flush getName] is not the inverted flush"
set count_bit5 [pin_net [find_one {u_timeline.skip_left*5*$*}] Q]
set reset_root [eco_unbuffered [pin_net $skip RESET_B]]

puts "eco: set term [$set_term getName], keep term [$keep_term getName]"
puts "eco: count zero [$count_zero getName], not skip_pop [$not_skip_pop getName],\
  not flush [$not_flush getName], count bit 5 [$count_bit5 getName], core reset [$reset_root getName]"

# Pick the spares
# The register comes from the spare group nearest the flag, and each gate is the nearest unused
# spare of its cell to that register
proc unused {inst} {
  if {[master_of $inst] eq $::spare_flop} {
    return [string match spare_*_low_* [[pin_net $inst D] getName]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {master target} {
  set best {}
  foreach inst [$::eco_block getInsts] {
    if {![string match spare_* [$inst getName]] || [master_of $inst] ne $master || ![unused $inst]} {
      continue
    }
    if {$best eq "" || [distance_um $inst $target] < [distance_um $best $target]} {
      set best $inst
    }
  }
  require {$best ne ""} "no unused spare $master"
  return $best
}

set exempt [nearest_spare $spare_flop $skip]
set pop_inverter [nearest_spare sg13g2_inv_2 $exempt]
set set_gate [nearest_spare sg13g2_nor2_1 $exempt]
set hold_gate [nearest_spare sg13g2_a21o_1 $exempt]
set clear_gate [nearest_spare sg13g2_and2_1 $exempt]
foreach inst [list $exempt $pop_inverter $set_gate $hold_gate $clear_gate] {
  lassign [centre $inst] x y
  puts [format "eco: spare %-14s %-18s at %8.2f %7.2f um, %6.1f um from the flag" [$inst getName] [master_of $inst] \
    [microns $x] [microns $y] [distance_um $inst $skip]]
}

# Time the flag's paths before the change
proc report_legs {label pins} {
  foreach scene $::scenes {
    set options {}
    if {[llength $::scenes] > 1} {
      set options [list -corner $scene]
    }
    foreach side {max min} {
      set paths [find_timing_paths -through $pins -path_delay $side {*}$options]
      if {[llength $paths]} {
        puts [format "eco: %-8s %-22s %s slack %.3f ns" $label $scene $side [get_property [lindex $paths 0] slack]]
      }
    }
  }
}
estimate_parasitics -placement
report_legs before [get_pins [list [$set_term getName]/A2 [$skip getName]/D]]

# Rewire the spares
# A used spare leaves dont_touch; a tie net is released while it is cut and held again after
proc free_input {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm disconnect
    eco_touch $net
    lappend ::tie_nets $net
  }
}

proc wire_gate {inst inputs output_pin output_net} {
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    free_input $inst $pin
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  [$inst findITerm $output_pin] connect $output_net
  eco_touch $output_net
  set names {}
  foreach {pin net} $inputs {
    lappend names $pin [$net getName]
  }
  puts "eco: [$inst getName] ([master_of $inst]) $names -> [$output_net getName]"
}

set tie_nets {}
global_route -start_incremental
set exempt_q [pin_net $exempt Q]
set skip_pop [odb::dbNet_create $eco_block eco_skip_pop]
set exempt_set [odb::dbNet_create $eco_block eco_skip_set]
set exempt_hold [odb::dbNet_create $eco_block eco_exempt_hold]
set exempt_next [odb::dbNet_create $eco_block eco_exempt_next]
wire_gate $pop_inverter [list A $not_skip_pop] Y $skip_pop
wire_gate $set_gate [list A $exempt_q B $skip_pop] Y $exempt_set
wire_gate $hold_gate [list A1 $exempt_q A2 $count_bit5 B1 $skip_pop] X $exempt_hold
wire_gate $clear_gate [list A $exempt_hold B $not_flush] X $exempt_next

# Take the reset from the leaf of the flag's reset tree nearest the register that has room for a load
proc reset_leaf_near {root inst limit} {
  set nets [list $root]
  set best {}
  set best_distance 1e9
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend nets {*}[eco_repeated $net buf]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend loads [$iterm getInst]
      }
    }
    if {![llength $loads] || [llength [eco_loads $net]] >= $limit} {
      continue
    }
    foreach load $loads {
      set distance [distance_um $load $inst]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  require {$best ne ""} "no leaf of [$root getName] with room for a load"
  puts [format "eco: reset leaf %s, a load %.1f um from %s" [$best getName] $best_distance [$inst getName]]
  return $best
}
set core_reset [reset_leaf_near $reset_root $exempt $clock_fanout]

# The register keeps its clock, scan enable, scan input and chain place
free_input $exempt D
[$exempt findITerm D] connect $exempt_next
free_input $exempt RESET_B
[$exempt findITerm RESET_B] connect $core_reset
eco_touch $exempt_next
eco_touch $core_reset
eco_touch $exempt_q
puts "eco: [$exempt getName] D [$exempt_next getName], RESET_B [$core_reset getName], Q [$exempt_q getName]"

# The flag's set term reads the exemption in place of the count
eco_reconnect [$set_term getName] A2 $exempt_set
# Remove a tie net left without loads, so that its tie cell's output is open like an unused spare's
foreach net [lsort -unique $tie_nets] {
  if {[llength [eco_loads $net]]} {
    $net setDoNotTouch 1
    continue
  }
  set name [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
  }
  odb::dbNet_destroy $net
  set eco_touched [lsearch -all -inline -not -exact $eco_touched $name]
  puts "eco: tie net $name has no load left and is removed"
}

# Time the new legs on estimated wires ahead of routing
estimate_parasitics -placement
report_legs after [get_pins [list [$set_term getName]/A2 [$skip getName]/D [$exempt getName]/D]]
eco_check_fanout $clock_fanout

# Route the touched nets again
puts "eco: [llength $eco_touched] nets touched: [lsort $eco_touched]"
set touched_file [open $build_dir/eco_touched.txt w]
puts $touched_file [join [lsort $eco_touched] "\n"]
close $touched_file
foreach name $eco_touched {
  set net [$eco_block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/eco_antenna.rpt

extract_routed eco_1
report_legs routed [get_pins [list [$set_term getName]/A2 [$skip getName]/D [$exempt getName]/D]]
report_stage eco extracted
save_stage eco
