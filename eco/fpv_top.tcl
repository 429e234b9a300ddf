# Top level functional ECO on Release 3.0's routed database: the APB bridge's resets

source [file join [file dirname [info script]] .. flow common setup.tcl]
source $flow_dir/fpv_top/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/report.tcl

set macro_masters [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
read_memories $macro_masters
read_partition $::env(PARTITION_BUILD) $partition_master
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $flow_dir/common/eco_procs.tcl

# A spare serves only this close to the loads of its output, in um. Farther away a new cell is
# placed beside them, because the spare's wires would add a long detour to clk_core paths.
set spare_reach 200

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

# Port net behind the input buffers
proc port_of {net} {
  set root [eco_unbuffered $net]
  foreach bterm [$root getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Leaf of a buffered net's tree nearest an instance that drives fewer loads than the limit
proc leaf_near {root inst limit} {
  set nets [list $root]
  set best {}
  set best_distance 1e9
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend nets {*}[eco_repeated $net buf]
    if {[llength [eco_loads $net]] >= $limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set distance [distance_um [$iterm getInst] $inst]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  require {$best ne ""} "no leaf of [$root getName] with room for a load"
  puts [format "eco: leaf %s of %s, a load %.1f um from %s" [$best getName] [$root getName] $best_distance [$inst getName]]
  return $best
}

# Find the bridge's registers
set link_core_stages [list [find_one {u_apb_bridge.u_rst_link_core.stage1$*}] [find_one {u_apb_bridge.u_rst_link_core.stage2$*}]]
set apb_pair [list [find_one {u_apb_bridge.req_toggle$*}] [find_one {u_apb_bridge.ack_seen$*}] \
  [find_one {u_apb_bridge.u_sync_ack.stage1$*}] [find_one {u_apb_bridge.u_sync_ack.stage2$*}]]
set link_alive [find_one {u_apb_bridge.link_alive$*}]
set awaiting [find_one {u_apb_bridge.u_core.awaiting$*}]
set acc_valid [find_one {u_apb_bridge.u_core.acc_valid$*}]
set req_seen [find_one {u_apb_bridge.u_core.req_seen$*}]
set req_sync_stage [find_one {u_apb_bridge.u_core.u_sync_req.stage2$*}]
set ack_toggle [find_one {u_apb_bridge.u_core.ack_toggle$*}]

# The link reset is the AND of both reset ports, on the synchronizers' reset pins and on the
# test-mode inputs of both ends' reset multiplexers
set link_reset [pin_net [lindex $link_core_stages 0] RESET_B]
set link_and [driver_of [eco_unbuffered $link_reset]]
require {[string match sg13g2_and2_* [master_of $link_and]]} "the link reset does not come from an AND gate"
set apb_port_net {}
foreach pin {A B} {
  set net [pin_net $link_and $pin]
  if {[port_of $net] eq "rst_apb_n"} {
    set apb_port_net $net
  }
}
require {$apb_port_net ne ""} "no input of [$link_and getName] comes from rst_apb_n"

# The core end's reset multiplexer picks the synchronizer or, in test mode, the link reset. Its
# output tree resets the core end's pairs, and the access registers on one of its nets.
set pair_reset [pin_net $awaiting RESET_B]
require {[pin_net $acc_valid RESET_B] eq $pair_reset} "awaiting and acc_valid have different resets"
set core_mux [driver_of [eco_unbuffered $pair_reset]]
require {[string match sg13g2_mux2_* [master_of $core_mux]]} "the core end's reset is not a multiplexer"
require {[eco_unbuffered [pin_net $core_mux A1]] eq [eco_unbuffered $link_reset]} "the multiplexer's A1 is not the link reset"
require {[driver_of [eco_unbuffered [pin_net $core_mux A0]]] eq [lindex $link_core_stages 1]} \
  "the multiplexer's A0 is not the core end's synchronizer"
require {[eco_unbuffered [pin_net $ack_toggle RESET_B]] eq [eco_unbuffered $pair_reset]} \
  "ack_toggle is not on the core end's reset tree"

# The APB end's pair registers share one reset net with link_alive
set apb_link_reset [pin_net $link_alive RESET_B]
foreach inst $apb_pair {
  require {[pin_net $inst RESET_B] eq $apb_link_reset} "[$inst getName] is not on the APB end's link reset"
}

# The synchronized resets of the two domains, from the top's own reset synchronizers' multiplexers
proc synchronized_reset {stage_pattern} {
  set stage [find_one $stage_pattern]
  set out [pin_net $stage Q]
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_mux2_* [master_of $inst]] && [[$iterm getMTerm] getName] eq "A0"} {
        return [pin_net $inst X]
      }
      foreach next [eco_repeated $out buf] {
        foreach load [$next getITerms] {
          set inst [$load getInst]
          if {[$load isInputSignal] && [string match sg13g2_mux2_* [master_of $inst]] && [[$load getMTerm] getName] eq "A0"} {
            return [pin_net $inst X]
          }
        }
      }
    }
  }
  error "eco: no reset multiplexer after $stage_pattern"
}
set core_sync_reset [synchronized_reset {u_rst_core.stage2$*}]
set apb_sync_reset [synchronized_reset {u_rst_apb.stage2$*}]
puts "eco: link reset [$link_reset getName] from [$link_and getName], rst_apb_n net [$apb_port_net getName]"
puts "eco: core end multiplexer [$core_mux getName], pair reset [$pair_reset getName]"
puts "eco: synchronized core reset [$core_sync_reset getName], APB reset [$apb_sync_reset getName]"

# req_seen's next state, which the multiplexer takes over while the core is in reset
set req_seen_next [pin_net $req_seen D]
set req_sync [pin_net $req_sync_stage Q]
require {[lsearch [eco_cone_registers $req_seen_next 2] [$req_seen getName]] >= 0} "req_seen's next state does not read req_seen"

# Pick a spare of a cell near a place, or none beyond the reach
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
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
    if {[master_of $inst] ne $master || ![unused_spare $inst]} {
      continue
    }
    if {$best eq "" || [distance_um $inst $target] < [distance_um $best $target]} {
      set best $inst
    }
  }
  if {$best ne ""} {
    puts [format "eco: nearest spare %s (%s) %.1f um from %s" [$best getName] $master [distance_um $best $target] [$target getName]]
    if {[distance_um $best $target] <= $::spare_reach} {
      return $best
    }
  }
  return ""
}

# Connect a cell's inputs and output. A spare's inputs leave their tie nets first.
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

proc use_cell {name master target inputs output_pin} {
  set spare [nearest_spare $master $target]
  if {$spare eq ""} {
    return [eco_add_cell $name $master $inputs $output_pin]
  }
  $spare setDoNotTouch 0
  foreach {pin net} $inputs {
    free_input $spare $pin
    [$spare findITerm $pin] connect $net
    eco_touch $net
  }
  set out [odb::dbNet_create $::eco_block ${name}_out]
  [$spare findITerm $output_pin] connect $out
  eco_touch $out
  lappend ::spares_used [$spare getName]
  puts "eco: spare [$spare getName] takes $name"
  return $out
}

set tie_nets {}
set spares_used {}
global_route -start_incremental

# Rule: the core end's pair synchronizer follows rst_apb_n alone, in test mode too
foreach stage $link_core_stages {
  eco_reconnect [$stage getName] RESET_B $apb_port_net
}
eco_reconnect [$core_mux getName] A1 $apb_port_net

# Rule: the APB end's pair registers follow the APB domain's synchronized reset
set apb_leaf [leaf_near $apb_sync_reset [lindex $apb_pair 0] [expr {$clock_fanout - [llength $apb_pair] + 1}]]
foreach inst $apb_pair {
  eco_reconnect [$inst getName] RESET_B $apb_leaf
}

# Rule: either reset drops the access in hand
set core_leaf [leaf_near $core_sync_reset $awaiting [expr {$clock_fanout - 1}]]
set access_reset [use_cell eco_access_reset sg13g2_and2_1 $awaiting [list A $pair_reset B $core_leaf] X]
eco_reconnect [$awaiting getName] RESET_B $access_reset
eco_reconnect [$acc_valid getName] RESET_B $access_reset

# Rule: req_seen follows the request synchronizer while the core is in reset
set req_seen_load [use_cell eco_req_seen_load sg13g2_mux2_1 $req_seen [list A0 $req_sync A1 $req_seen_next S $core_leaf] X]
eco_reconnect [$req_seen getName] D $req_seen_load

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

# Place new cells beside their loads, check fanout and route the touched nets again
if {[llength $eco_cells]} {
  eco_place $eco_cells
}
eco_check_fanout $clock_fanout
puts "eco: [llength $eco_touched] nets touched: [lsort $eco_touched]"
set touched_file [open $build_dir/eco_touched.txt w]
puts $touched_file [join [lsort $eco_touched] "\n"]
close $touched_file
eco_route $build_dir/eco_drc.rpt
check_antennas -report_file $build_dir/eco_antenna.rpt

# Time the routed ECO on extracted wires
extract_routed eco_1
set eco_cells [concat $eco_cells $spares_used]
eco_report_paths
report_stage eco extracted
puts "eco: cells added [llength [lsearch -all -inline -not -glob $eco_cells spare_*]], spares used [llength $spares_used]: $eco_cells"
save_stage eco
