# Floorplan procedures

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Core box in microns: xmin ymin xmax ymax
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# Instances of a master, sorted by name
proc insts_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [microns [$cell getWidth]] [microns [$cell getHeight]]]
}

# Fix a block at its lower left corner, with a halo kept free of cells on every side
proc place_block {name x y orientation halo} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set h [dbu $halo]
  $inst setHalo $h $h $h $h 0
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x0 [expr {max([$box xMin] - $h, [$die xMin])}]
  set y0 [expr {max([$box yMin] - $h, [$die yMin])}]
  set x1 [expr {min([$box xMax] + $h, [$die xMax])}]
  set y1 [expr {min([$box yMax] + $h, [$die yMax])}]
  create_blockage -region [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]] -inst $name
  puts "placed $name at [microns [$box xMin]] [microns [$box yMin]] $orientation, halo $halo um"
}

# Signal ports matching any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Signal ports matching none of the patterns
proc ports_except {patterns} {
  set names {}
  set matched [ports_matching $patterns]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $matched} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Registers whose data input a block's outputs reach through up to the given levels of logic, so
# that a register that takes a memory read through its enable logic counts
proc block_read_registers {inst {levels 3}} {
  set registers {}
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
        dict set registers [$cell getName] $cell
      } elseif {$depth < $levels && ![$master isSequential] && ![$master isBlock] && ![dict exists $seen [$cell getName]]} {
        dict set seen [$cell getName] 1
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict values $registers]
}

# Names of the registers that capture the outputs of every block, through logic for the memories
proc macro_capture_registers {memory_masters} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      set levels [expr {[[$inst getMaster] getName] in $memory_masters ? 3 : 0}]
      foreach register [block_read_registers $inst $levels] {
        dict set names [$register getName] 1
      }
    }
  }
  return $names
}

# Keep the registers that capture each memory's reads in a strip along its pin edge, which
# faces south when the memory is R0 and north when it is MX
proc fence_macro_captures {masters depth} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set box [$inst getBBox]
    set halo [[$inst getHalo] yMin]
    if {[$inst getOrient] eq "MX"} {
      set y0 [expr {[$box yMax] + $halo}]
      set y1 [expr {$y0 + [dbu $depth]}]
    } else {
      set y1 [expr {[$box yMin] - $halo}]
      set y0 [expr {$y1 - [dbu $depth]}]
    }
    set name [string map {. _} [$inst getName]]_reads
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach register [block_read_registers $inst] {
      if {[$register getGroup] eq "NULL"} {
        $group addInst $register
        incr count
      }
    }
    puts "fenced $count read registers of [$inst getName] into a strip of $depth um along its pins"
  }
}

# Fence the cells of the named units into a box, all but those left free, and return how many it holds
proc fence_units {name units box free} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [dict exists $free [$inst getName]]} {
      continue
    }
    foreach unit $units {
      if {[string equal -length [string length $unit.] $unit. [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "fenced $count cells of $units into $name at $box"
  return $count
}

# West and east edges of the placed blocks whose names start with one of the units
proc unit_block_span {units} {
  set xs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach unit $units {
      if {[string equal -length [string length $unit.] $unit. [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [microns [$box xMin]] [microns [$box xMax]]
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Give cells that repairs added inside a fence to that fence's group, so that legalizing keeps them there
proc fence_added_cells {} {
  set block [ord::get_db_block]
  set count 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst isBlock] || [$inst getGroup] ne "NULL"} {
          continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          $group addInst $inst
          incr count
        }
      }
    }
  }
  puts "fenced $count added cells"
}

# Remove the placement blockages that only cap density
proc remove_partial_blockages {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# Registers that drive a partition's sign queue inputs directly
proc spine_registers {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![string match sq_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "Q"} {
          dict set names [[$driver getInst] getName] 1
        }
      }
    }
  }
  return [dict keys $names]
}

# Hold the named cells in a box
proc fence_cells {name cells box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [$block findInst $cell]
  }
  puts "fenced [llength $cells] cells into $name at $box"
}

# Place the signal pins of a table at their recorded centres, layers and sizes. A pin placed so is
# firm, and place_pins leaves it where it is.
proc place_pin_table {file} {
  set table [open $file]
  set count 0
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x y width depth
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $depth]
    incr count
  }
  close $table
  return $count
}
