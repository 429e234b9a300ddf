# Top level synthesis

set out_dir [lindex $argv 0]
set kit_dir [lindex $argv 1]
set_thread_count [lindex $argv 2]
set chain_lib [lindex $argv 3]
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set memories {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Restricted cells at the slow corner first, then the macros
read_liberty $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
  read_liberty $sram/lib/${memory}_slow_1p08V_125C.lib
}

# Take the partition's timing from its own view once it has one
if {$chain_lib ne "" && $chain_lib ne "none"} {
  read_liberty $chain_lib
}

# Take wires from the layers, not from a wire-load model
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $sram/lef/$memory.lef
}

# Leave the delay cell to hold repair
set_dont_use sg13g2_dlygate4sd2_1

# Keep registers as written and stored true, so that sign-off pairs them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Group cells by module for the unit counts; logic still crosses module borders
set_keep_hierarchy -all -across

# Read the top, with the partition as a hardened block, from a patched copy where RTL_DIR names one
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}
read_rtl -top fpv_top -blackbox fpv_chain [lsort [glob $rtl_dir/common/*.v]] [lsort [glob $rtl_dir/top/*.v]] \
  $rtl_dir/chain/fpv_chain.v
read_sdc -read_dir /opt/signoff constraints/fpv_top.func.sdc

# Build and write
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/fpv_top.hier.v
write_netlist -flat -paths $out_dir/fpv_top.v
