# Spare cells

# Hard placement blockages and the boxes of regions that spares must leave free, in dbu
proc spare_keep_outs {free_regions} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0)} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    if {[$region getName] in $free_regions} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spans_overlap {a0 a1 b0 b1} {
  return [expr {$a0 < $b1 && $b0 < $a1}]
}

# Left end of a free span of a width in one row, nearest to x, or "" where the row has none
proc free_span {row x width keep_outs} {
  set box [$row getBBox]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set site [$row getSpacing]
  if {$row_x1 - $row_x0 < $width} {
    return ""
  }
  set blocked {}
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[spans_overlap $y0 $y1 [$box yMin] [$box yMax]]} {
      lappend blocked [list $x0 $x1]
    }
  }

  # Walk out from the wanted place a site at a time, to either side
  set start [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
  set last [expr {$row_x0 + (($row_x1 - $row_x0 - $width) / $site) * $site}]
  set steps [expr {($row_x1 - $row_x0) / $site + 1}]
  for {set step 0} {$step <= $steps} {incr step} {
    foreach left [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
      if {$left < $row_x0 || $left > $last} {
        continue
      }
      set clear 1
      foreach span $blocked {
        if {[spans_overlap $left [expr {$left + $width}] {*}$span]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $left
      }
    }
  }
  return ""
}

# Row and left end nearest to a point for a group of a width: {row left distance}
proc spare_place {x y width keep_outs} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  set best {}
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry dy row
    if {[llength $best] && $dy >= [lindex $best 2]} {
      break
    }
    set left [free_span $row $x $width $keep_outs]
    if {$left eq ""} {
      continue
    }
    set distance [expr {$dy + abs($left + $width / 2 - $x)}]
    if {![llength $best] || $distance < [lindex $best 2]} {
      set best [list $row $left $distance]
    }
  }
  if {![llength $best]} {
    error "spares: no row has room for a group of [microns $width] um near [microns $x] [microns $y]"
  }
  return $best
}

# Tie every signal input of the cells to low ties of at most a fanout each
proc tie_inputs {group cells fanout} {
  set block [ord::get_db_block]
  set ties {}
  set net NULL
  set loads 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} {
        continue
      }
      if {$net eq "NULL" || $loads == $fanout} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] "spare_${group}_tielo_[llength $ties]"]
        set net [odb::dbNet_create $block "spare_${group}_low_[llength $ties]"]
        [$tie findITerm L_LO] connect $net
        lappend ties $tie
        set loads 0
      }
      $iterm connect $net
      incr loads
    }
  }
  foreach tie $ties {
    [[$tie findITerm L_LO] getNet] setDoNotTouch 1
  }
  return $ties
}

# Place one group of spare cells near a point, abutted in one row, and tie it off
proc place_spare_group {group x y with_flop keep_outs_name} {
  upvar 1 $keep_outs_name keep_outs
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Create the cells of the group
  set cells {}
  foreach {master count} $::spare_group {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_[llength $cells]"]
    }
  }
  # Add the register, clocked from the root and enabled from the port, with its reset tied off
  set register {}
  set high {}
  if {$with_flop} {
    set register [odb::dbInst_create $block [$db findMaster $::spare_flop] "spare_${group}_flop"]
    [$register findITerm CLK] connect [port_net $::spare_flop_clock]
    [$register findITerm SCE] connect [port_net $::spare_scan_enable]
    set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "spare_${group}_tiehi"]
    set net [odb::dbNet_create $block "spare_${group}_high"]
    [$high findITerm L_HI] connect $net
    [$register findITerm RESET_B] connect $net
    $net setDoNotTouch 1
  }
  set ties [tie_inputs $group [concat $cells $register] $::spare_tie_fanout]
  set members [concat $cells $ties $register $high]

  # Abut the group in the nearest row with room
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [spare_place [dbu $x] [dbu $y] $width $keep_outs] row left
  set bottom [[$row getBBox] yMin]
  set orient [$row getOrient]
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
  lappend keep_outs [list [expr {$left - $width}] $bottom $left [[$row getBBox] yMax]]

  # Hold the gates and ties from every repair. The register stays free, or the tree builder stops.
  foreach inst [concat $cells $ties $high] {
    $inst setDoNotTouch 1
  }
  return [list [microns [expr {$left - $width}]] [microns $bottom] [llength $members] [llength $register]]
}

# Place a group at the centre of every cell of each grid, with a scan register in all, alternate or
# no groups, and write where each group lies
proc place_spare_cells {grids free_regions file} {
  set keep_outs [spare_keep_outs $free_regions]
  set out [open $file w]
  set groups 0
  set cells 0
  set flops 0
  foreach grid $grids {
    lassign $grid x0 y0 x1 y1 columns rows registers
    set pitch_x [expr {($x1 - $x0) / $columns}]
    set pitch_y [expr {($y1 - $y0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$y0 + ($row + 0.5) * $pitch_y}]
        set with_flop [expr {$registers eq "all" || ($registers eq "alternate" && ($row + $column) % 2 == 0)}]
        set group [format %02d $groups]
        lassign [place_spare_group $group $x $y $with_flop keep_outs] left bottom count registers_placed
        puts $out "group $group grid [format {%.2f %.2f} $x $y] placed [format {%.2f %.2f} $left $bottom] cells $count"
        incr groups
        incr cells $count
        incr flops $registers_placed
      }
    }
  }
  close $out
  puts "spares: $groups groups of $cells cells, $flops of them with a scan register, listed in $file"
}
