# Floorplan helpers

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
