# Kit views and run settings

set_thread_count $::env(THREADS)

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(LEVEL_BUILD)
set kit_dir $::env(KIT_DIR)
set pdk_dir $::env(PDK_ROOT)/ihp-sg13g2
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# Stages that repair timing load the slow and the fast corner together
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}

# Find exactly one view of a kind
proc kit_file {pattern} {
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    error "expected one file for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Corner names of the cell and memory views
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set cell_corner [dict get $cell_corners $corner]
set memory_corner [dict get $memory_corners $corner]

# Liberty of one corner, named for the session's corners when it has several
proc read_corner_liberty {name file} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $name $file
  } else {
    read_liberty $file
  }
}

# Read the technology and the cells as sign-off does, from the platform's LEF
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  read_corner_liberty $name [kit_file $kit_dir/sg13g2_stdcell_[dict get $cell_corners $name]*.lib]
}

# Read the memories that the level holds, the platform's views first and the kit's where it has none
proc memory_view {kind file} {
  foreach folder [list $::platform_dir/$kind $::pdk_dir/libs.ref/sg13g2_sram/$kind] {
    if {[file exists $folder/$file]} {
      return $folder/$file
    }
  }
  error "no view $file"
}

proc read_memories {names} {
  foreach name $names {
    read_lef [memory_view lef $name.lef]
    foreach corner $::corners {
      read_corner_liberty $corner [memory_view lib ${name}_[dict get $::memory_corners $corner].lib]
    }
  }
}

# Read the partition's abstract and its timing view of the mode at each corner of the session.
# Where the session has shift scenes, the shift view is read ahead of the functional one, which
# then holds the corners' own scenes, and corner_libraries gives the shift scenes the shift view.
# The timer takes the partition's pins from the first view read and fills a group that a later
# view lacks from it: the shift view adds only the scan_in checks, which the functional constraints
# hold at 0.
set partition_views {func {} shift {}}
proc read_partition {build master {mode func}} {
  read_lef $build/views/$master.lef
  foreach corner $::corners {
    set name [dict get $::cell_corners $corner]
    if {$mode eq "shift" || [llength $::modes]} {
      read_corner_liberty $corner $build/views/${master}_shift_$name.lib
      dict lappend ::partition_views shift ${master}_shift_$name
    }
    if {$mode ne "shift"} {
      read_corner_liberty $corner $build/views/${master}_$name.lib
      dict lappend ::partition_views func ${master}_$name
    }
  }
}

# Libraries read for one corner and mode: cells, memories and the mode's partition view
proc corner_libraries {corner {mode func}} {
  set names {}
  set marks [list [dict get $::cell_corners $corner] [dict get $::memory_corners $corner]]
  set other [dict get $::partition_views [expr {$mode eq "shift" ? "func" : "shift"}]]
  foreach library [get_libs *] {
    if {[get_name $library] in $other} {
      continue
    }
    foreach mark $marks {
      if {[string match *$mark* [file tail [get_property $library filename]]]} {
        lappend names [get_name $library]
        break
      }
    }
  }
  return $names
}

# Sessions that repair timing at several corners also time scan shift: the functional constraints
# keep the corners' own scenes, and the shift constraints get a scene of their own at each corner
set scenes $corners
set modes {}
if {[llength $corners] > 1 && [info exists ::env(SHIFT_SDC)]} {
  set modes [list func $::env(SDC) shift $::env(SHIFT_SDC)]
}

# Read the constraints of every mode, and propagate the clocks once the trees are built
proc read_constraints {} {
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {![llength $::modes]} {
    read_sdc $::env(SDC)
    if {$built} {
      set_propagated_clock [all_clocks]
    }
    return
  }
  foreach {mode file} $::modes {
    read_sdc -mode $mode $file
  }

  if {$::scenes eq $::corners} {
    foreach {mode file} [lrange $::modes 2 end] {
      foreach corner $::corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner $mode]
        lappend ::scenes ${mode}_$corner
      }
    }
  }
  foreach {mode file} $::modes {
    set_mode $mode
    if {$built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::modes 0]
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "saved $::build_dir/$name.odb and .def"
}

# Keep clock gates, the delay cell and cells without logic out of repairs
foreach pattern {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp} {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
