# Chain partition, scan shift

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_rx -period 40.0 [get_ports clk_rx]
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

# Port budgets
# Shift uses the functional clock trees, so the budgets count from this partition's mean clock
# arrival as in functional mode. The top drives the north interface from its band registers,
# which its tree balances against this partition's registers, so hold counts from 0 ns there.
# The scan inputs come straight from the top's tester pins, which reach the north pins at about
# the time the clock edge enters the top. At the fast corner the top's clk_core tree takes
# 0.5 ns to this partition's clock pin and the partition's own tree 0.6 ns to its mean register,
# so scan inputs 0 to 4 can arrive 1.1 ns ahead of that register's clock (minimum -1.2 ns, with
# margin). Scan input 5 and the samples share the clk_rx budget of functional mode (minimum
# -0.5 ns). The top gives its scan ports 10 ns each way and reaches these pins through up to 2 ns
# of wire, so the partition takes 12 ns.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set receive_clock [at_mean_arrival clk_rx]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set core_inputs [get_ports {sq_push sq_sign sq_mark sq_flush sq_tag* sq_len* sq_nf* sq_pkf* rb_req rb_addr*}]
set core_outputs [get_ports {sq_level* rpt_valid rpt_data* rb_valid rb_data* rb_round*}]
set receive_inputs [get_ports {rx_data* rx_valid rx_sts_start scan_in[5]}]

# Chains 0 to 4 and the north interface on clk_core
set_input_delay {*}$core_clock -max 12.0 [concat $core_scan_in $core_inputs]
set_input_delay {*}$core_clock -min -1.2 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 12.0 [concat $core_scan_out $core_outputs]
set_output_delay {*}$core_clock -min 0.0 [concat $core_scan_out $core_outputs]

# Chain 5 and the samples on clk_rx
set_input_delay {*}$receive_clock -max 12.0 $receive_inputs
set_input_delay {*}$receive_clock -min -0.5 $receive_inputs
set_output_delay {*}$receive_clock -max 12.0 [get_ports {scan_out[5]}]
set_output_delay {*}$receive_clock -min 0.0 [get_ports {scan_out[5]}]

# Sample FIFO crossing
# The two shift clocks come from separate tester pins, so the FIFO's Gray pointers and words keep
# the functional bound of 6.0 ns between them, with no hold check across.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# Asynchronous resets
# In test mode the resets bypass their synchronizers and reach every flop's clear pin. The
# tester holds them released while it shifts, so only their assertion is bounded, at half the
# shift period, and the hold check is dropped.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]
