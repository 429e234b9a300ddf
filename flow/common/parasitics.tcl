# Extracted wires of one corner

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/$::env(LEVEL)/settings.tcl
set build_dir $::env(LEVEL_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)

# Scale the nominal extraction to each corner as sign-off does: capacitance by 1.12 at the slow
# corner and 0.88 at the fast one, resistance not at all
set rc_factors {
  slow {resistance 1.00 capacitance 1.12}
  typ {resistance 1.00 capacitance 1.00}
  fast {resistance 1.00 capacitance 0.88}
}

# Read the technology, the cells, the memories and the partition's abstract
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
if {[info exists macro_row]} {
  set memories [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
} else {
  set memories [list $bank_master]
}
foreach master $memories {
  set view $platform_dir/lef/$master.lef
  if {![file exists $view]} {
    set view $sram_dir/lef/$master.lef
  }
  read_lef $view
}
if {[info exists partition_master]} {
  read_lef $::env(PARTITION_BUILD)/views/$partition_master.lef
}
# Read the final layout, or the layout that a repair stage names
set layout $build_dir/final.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout $::env(LAYOUT_DEF)
}
read_def $layout

# Extract with the platform's rules, which sign-off reads too, and scale the result. A second
# extraction in one session inherits the first one's scaling, so each corner runs alone.
set corner $::env(CORNER)
set resistance [dict get $rc_factors $corner resistance]
set capacitance [dict get $rc_factors $corner capacitance]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$resistance != 1.0 || $capacitance != 1.0} {
  adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
}
set spef $build_dir/final.$corner.spef
if {[info exists ::env(LAYOUT_SPEF)]} {
  set spef $::env(LAYOUT_SPEF)
}
write_spef $spef
puts "parasitics: $corner corner, resistance x$resistance, capacitance x$capacitance"
