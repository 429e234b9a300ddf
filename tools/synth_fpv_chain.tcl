# Chain partition synthesis

set out_dir [lindex $argv 0]
set kit_dir [lindex $argv 1]
set_thread_count [lindex $argv 2]
set parameters [lrange $argv 3 end]
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

# Restricted cells at the slow corner first, for the units, then the CIR bank
read_liberty $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Take wires from the layers, not from a wire-load model
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Leave the delay cell to hold repair
set_dont_use sg13g2_dlygate4sd2_1

# Keep registers as written and stored true, so that sign-off pairs them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Group cells by module for the unit counts; logic still crosses module borders
set_keep_hierarchy -all -across

# Read the partition, from a patched copy where RTL_DIR names one
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}
set options {}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl -top fpv_chain {*}$options [lsort [glob $rtl_dir/common/*.v]] [lsort [glob $rtl_dir/chain/*.v]]
read_sdc -read_dir /opt/signoff constraints/fpv_chain.func.sdc

# Build and write
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/fpv_chain.hier.v
write_netlist -flat -paths $out_dir/fpv_chain.v
