# Top level, scan shift

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_rx -period 40.0 [get_ports clk_rx]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock-path transition
# Keep every clock pin at or below the memories' 0.35 ns table point, because their next point
# is 0.60 ns and clock-to-output would be interpolated over that wide step.
set_max_transition -clock_path 0.35 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift holds scan_en and test_mode high: every flop takes its scan input, every clock gate is
# open and the reset synchronizers pass the raw resets
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Functional inputs
# The tester holds every functional input steady while it shifts, and every flop takes its scan
# input then, so these inputs are constant in this mode
set_case_analysis 0 [get_ports {sts_data* sts_valid res_ready}]
set_case_analysis 0 [get_ports {rx0_* rx1_* rx2_* rx3_*}]
set_case_analysis 0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]

# Port budgets, against the clock pin
set core_outputs [get_ports {res_data* res_valid sts_ready}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan bits 6c to 6c+4 of each chain and 24, 25 on clk_core, 6c+5 on clk_rx, 26 on clk_apb
set core_scan {24 25}
set receive_scan {}
foreach chain {0 1 2 3} {
  lappend core_scan [expr {6 * $chain}] [expr {6 * $chain + 1}] [expr {6 * $chain + 2}] [expr {6 * $chain + 3}] [expr {6 * $chain + 4}]
  lappend receive_scan [expr {6 * $chain + 5}]
}
set apb_scan {26}

foreach clock {clk_core clk_rx clk_apb} prefix {core receive apb} {
  set bits [set ${prefix}_scan]
  set inputs [concat [get_ports [lmap bit $bits {string cat "scan_in\[" $bit "\]"}]]]
  set outputs [concat [get_ports [lmap bit $bits {string cat "scan_out\[" $bit "\]"}]]]
  if {[info exists ${prefix}_inputs]} {
    set inputs [concat $inputs [set ${prefix}_inputs]]
  }
  if {[info exists ${prefix}_outputs]} {
    set outputs [concat $outputs [set ${prefix}_outputs]]
  }
  set_input_delay -clock $clock -max 10.0 $inputs
  set_input_delay -clock $clock -min 0.0 $inputs
  set_output_delay -clock $clock -max 10.0 $outputs
  set_output_delay -clock $clock -min 0.0 $outputs
}

# APB bridge crossing
# The shift clocks come from separate tester pins, so the bridge's toggles and held words keep
# the functional bound of 6.0 ns between clk_apb and clk_core, with no hold check across.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Asynchronous resets
# In test mode the resets bypass their synchronizers and reach every flop's clear pin. The
# tester holds them released while it shifts, so only their assertion is bounded, at half the
# shift period, and the hold check is dropped.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n rst_apb_n}]
