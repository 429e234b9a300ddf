# Scan insertion

# Scan twin of each register master
set scan_masters {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Buffers of the scan enable tree and of the chains' ends. The leaves, two thirds of the tree,
# each drive eight scan pins of one band. A level's settings may name a smaller leaf.
set scan_enable_buffer sg13g2_buf_4
if {![info exists scan_enable_leaf_buffer]} {
  set scan_enable_leaf_buffer sg13g2_buf_2
}
set scan_out_buffer sg13g2_buf_2

# Order located items along rows of a band, west to east and back
proc snake_order {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every register for its scan twin, with SCE on the scan enable
proc replace_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![dict exists $::scan_masters $from]} {
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set twin_master [[ord::get_db] findMaster [dict get $::scan_masters $from]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $twin
    }
    incr count
  }
  puts "scan: $count registers replaced by scan registers"
}

# Scan registers of one clock and edge
proc scan_registers {clock edge} {
  set block [ord::get_db_block]
  set insts {}
  foreach cell [all_registers -cells -${edge}_clock [get_clocks $clock]] {
    set inst [$block findInst [get_full_name $cell]]
    if {[lsearch -exact [dict values $::scan_masters] [[$inst getMaster] getName]] >= 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# Keep each synchronizer's first stage just ahead of its second stage,
# so that no chain ends on a first stage and the first stage still drives only the second
proc scan_units {insts} {
  set members {}
  foreach inst $insts {
    dict set members [$inst getName] 1
  }
  set seconds {}
  set pairs {}
  foreach inst $insts {
    set name [$inst getName]
    if {![regexp {^(.*)stage1[^.]*$} $name -> head]} {
      continue
    }
    set prefix ${head}stage2
    set second ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [string equal -length [string length $prefix] $prefix [$load getName]]} {
        set second $load
      }
    }
    if {$second eq "" || ![dict exists $members [$second getName]]} {
      error "synchronizer stage $name drives no second stage in its clock domain"
    }
    dict set pairs $name $second
    dict set seconds [$second getName] 1
  }
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $pairs $name]} {
      lappend unit [dict get $pairs $name]
    }
    lappend units [concat [inst_centre $inst] [list $unit]]
  }
  return $units
}

# Hand the scan output port to the end of a chain through a buffer
proc connect_scan_out {port net near} {
  set block [ord::get_db_block]
  set port_net [port_net $port]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dangling $driver
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_[string map {[ _ ] {}} $port]"]
  lassign [inst_centre $near] x y
  $buffer setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}

# Remove a cell that drives nothing any more, and its tie or buffer inputs likewise
proc remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        remove_dangling $driver
      }
    }
  }
}

# Stitch chains by location and write their lists
proc stitch_scan_chains {chains limit band chain_file} {
  set all_scan 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact [dict values $::scan_masters] [[$inst getMaster] getName]] >= 0} {
      incr all_scan
    }
  }

  set out [open $chain_file w]
  set stitched 0
  foreach spec $chains {
    lassign $spec clock edge count first
    set units [snake_order [scan_units [scan_registers $clock $edge]] $band]
    set total 0
    foreach unit $units {
      incr total [llength [lindex $unit 2]]
    }
    set target [expr {($total + $count - 1) / $count}]
    if {$target > $limit} {
      error "scan: $total registers on $clock $edge need more than $count chains of $limit"
    }

    # Cut the ordered registers into chains of equal length
    set unit_lists {}
    set current {}
    set length 0
    foreach unit $units {
      lappend current $unit
      incr length [llength [lindex $unit 2]]
      if {$length >= $target && [llength $unit_lists] < $count - 1} {
        lappend unit_lists $current
        set current {}
        set length 0
      }
    }
    lappend unit_lists $current

    # End each chain at the lone register nearest its scan output pin, spares aside, so that the
    # last leg to the pin is short in functional mode, where the port is timed
    for {set index 0} {$index < $count} {incr index} {
      lassign [pin_centre "scan_out\[[expr {$first + $index}]\]"] pin_x pin_y
      set best {}
      for {set chain 0} {$chain < $count} {incr chain} {
        set position 0
        foreach unit [lindex $unit_lists $chain] {
          lassign $unit x y members
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          set name [[lindex $members 0] getName]
          if {[llength $members] == 1 && ![info exists taken($name)] && ![string match spare_* $name]
              && ([llength $best] == 0 || $distance < [lindex $best 0])} {
            set best [list $distance $chain $position $unit]
          }
          incr position
        }
      }
      if {[llength $best] == 0} {
        error "scan: no lone register left to end chain [expr {$first + $index}]"
      }
      lassign $best distance chain position unit
      set taken([[lindex $unit 2 0] getName]) 1
      lset unit_lists $chain [lreplace [lindex $unit_lists $chain] $position $position]
      lset unit_lists $index [concat [lindex $unit_lists $index] [list $unit]]
      puts [format "scan: chain %d ends %.1f um from its pin" [expr {$first + $index}] $distance]
    }
    set lists {}
    foreach unit_list $unit_lists {
      set chain {}
      foreach unit $unit_list {
        set chain [concat $chain [lindex $unit 2]]
      }
      lappend lists $chain
    }

    # Join each chain from its scan input to its scan output
    set index $first
    foreach chain $lists {
      if {[llength $chain] == 0 || [llength $chain] > $limit} {
        error "scan: chain $index has [llength $chain] registers"
      }
      set net [port_net "scan_in\[$index\]"]
      foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
      }
      connect_scan_out "scan_out\[$index\]" $net [lindex $chain end]
      puts "scan: chain $index on $clock $edge, [llength $chain] registers"
      puts $out "chain $index clock $clock edge $edge in scan_in\[$index\] out scan_out\[$index\] length [llength $chain]"
      foreach inst $chain {
        puts $out "  [$inst getName]"
      }
      puts $out "end"
      incr stitched [llength $chain]
      incr index
    }
  }
  close $out
  if {$stitched != $all_scan} {
    error "scan: $stitched of $all_scan scan registers are on a chain"
  }
  puts "scan: $stitched registers on chains, listed in $chain_file"
}

# Build a buffer tree on the scan enable, grouping loads by location
proc buffer_scan_enable {scan_enable fanout band} {
  set block [ord::get_db_block]
  set root [port_net $scan_enable]
  set leaf_master [[ord::get_db] findMaster $::scan_enable_leaf_buffer]
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [inst_centre [$iterm getInst]] [list $iterm]]
    }
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    set next {}
    set ordered [snake_order $loads $band]
    for {set i 0} {$i < [llength $ordered]} {incr i $fanout} {
      set group [lrange $ordered $i [expr {$i + $fanout - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name "scan_enable_buffer_${level}_[expr {$i / $fanout}]"
      set buffer [odb::dbInst_create $block [expr {$level == 0 ? $leaf_master : $master}] $name]
      $buffer setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_out"]
      [$buffer findITerm X] connect $net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root
      lappend next [list $x $y [$buffer findITerm A]]
      incr buffers
    }
    set loads $next
    incr level
  }
  puts "scan: scan enable tree of $buffers buffers in $level levels"
}

