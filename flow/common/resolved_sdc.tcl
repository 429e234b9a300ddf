# Constraints resolved on the final layout

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/$::env(LEVEL)/settings.tcl
set build_dir $::env(LEVEL_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set_thread_count $::env(THREADS)

# Read the restricted cells. The flow's setup script is not sourced, because it marks cells
# dont_use before a design is linked, which this timer refuses.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $::env(KIT_DIR)/sg13g2_stdcell_$cell_corner.lib

# Read the memories, the platform's views first and the kit's where it has none
if {[info exists macro_row]} {
  set memories [lsort -unique [lmap entry $macro_row {lindex $entry 0}]]
} else {
  set memories [list $bank_master]
}
foreach master $memories {
  foreach {kind file} [list lef $master.lef lib ${master}_$memory_corner.lib] {
    set view $platform_dir/$kind/$file
    if {![file exists $view]} {
      set view $sram_dir/$kind/$file
    }
    read_$kind $view
  }
}

# Read the partition's abstract and its timing view of this corner
if {[info exists partition_master]} {
  read_lef $::env(PARTITION_BUILD)/views/$partition_master.lef
  read_liberty $::env(PARTITION_BUILD)/views/${partition_master}_$cell_corner.lib
}

# Read the layout and its extracted wires ahead of the constraints, as sign-off does
read_def $build_dir/final.def
read_spef $build_dir/final.$corner.spef

# Resolve the port budgets on the built trees
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC) shift $::env(SHIFT_SDC)] $mode]
set_propagated_clock [all_clocks]

# Write the constraints as read, each port budget against the register that it resolved to
file mkdir $build_dir/views
write_sdc -no_timestamp $build_dir/views/${design}_${mode}_$cell_corner.sdc
puts "wrote $build_dir/views/${design}_${mode}_$cell_corner.sdc"
