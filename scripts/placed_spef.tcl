# Estimated parasitics of a placed level

set pdk_dir $::env(PDK_ROOT)/ihp-sg13g2
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# Read the technology, cells and memories
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $::env(KIT_DIR)/sg13g2_stdcell_$cell_corner.lib
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  if {[file exists $platform_dir/lef/$memory.lef]} {
    read_lef $platform_dir/lef/$memory.lef
  } else {
    read_lef $pdk_dir/libs.ref/sg13g2_sram/lef/$memory.lef
  }
  read_liberty $pdk_dir/libs.ref/sg13g2_sram/lib/${memory}_$memory_corner.lib
}

# Read the partition's abstract and timing view for the top
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
  read_lef $::env(PARTITION_LEF)
  read_liberty $::env(PARTITION_LIB)
}

read_def $::env(PLACED_DEF)
source $platform_dir/setRC.tcl

# Estimate wires from the placement and write them
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
puts "wrote $::env(SPEF_OUT)"
