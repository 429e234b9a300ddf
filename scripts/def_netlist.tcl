# Netlist of a laid-out level

set pdk_dir $::env(PDK_ROOT)/ihp-sg13g2
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

# Read the technology, the cells and every SRAM view the kit has
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  if {[file exists $platform_lef/$memory.lef]} {
    read_lef $platform_lef/$memory.lef
  } else {
    read_lef $pdk_dir/libs.ref/sg13g2_sram/lef/$memory.lef
  }
}

# Read the partition's abstract for the top
foreach lef [split [string trim [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}

read_def $::env(NETLIST_DEF)

# Write the logic alone: fill, tap and decap cells have no function
set physical {}
foreach master [[ord::get_db_block] getInsts] {
  set name [[$master getMaster] getName]
  if {[regexp {^sg13g2_(fill|decap|antenna)} $name]} {
    lappend physical $name
  }
}
set physical [lsort -unique $physical]
puts "leaving out [llength $physical] physical-only masters: $physical"
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT)"
