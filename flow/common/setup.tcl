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

# Find exactly one view of a kind
proc kit_file {pattern} {
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    error "expected one file for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Corner names of the cell and memory views
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Read the technology and the cells as sign-off does, from the platform's LEF
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty [kit_file $kit_dir/sg13g2_stdcell_${cell_corner}*.lib]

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
    read_liberty [memory_view lib ${name}_$::memory_corner.lib]
  }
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
