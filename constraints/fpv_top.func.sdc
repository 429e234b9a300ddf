# Top level, functional mode

# Clocks
# The 128 MHz grade's power run sets core_period to 7.8125 on the same layout
if {![info exists core_period]} {
  set core_period 6.25
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_rx -period 8.012 [get_ports clk_rx]
create_clock -name clk_apb -period 31.25 [get_ports clk_apb]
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

# Scan is off in functional mode: the scan muxes select data, clock gates follow their enables
# and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set receive_clock [at_mean_arrival clk_rx]
set apb_clock [at_mean_arrival clk_apb]

# Samples of the four receive chains
set samples [get_ports {rx0_* rx1_* rx2_* rx3_*}]
set_input_delay {*}$receive_clock -max 2.8 $samples
set_input_delay {*}$receive_clock -min 0.0 $samples

# Security engine signs and result handshake
set core_inputs [get_ports {sts_data* sts_valid res_ready}]
set core_outputs [get_ports {res_data* res_valid sts_ready}]
set_input_delay {*}$core_clock -max 3.5 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 3.9 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 12.5 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 14.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan ports, idle here: bits 6c to 6c+4 of each chain and 24, 25 on clk_core, 6c+5 on clk_rx,
# 26 on clk_apb. Scan inputs are tied off in functional mode, where every flop takes its data
# input, as the partitions' own constraints take them. Timing them would charge their shift-mode
# hold delay to a setup check of a path never used.
set_case_analysis 0 [get_ports {scan_in*}]
set core_scan {24 25}
set receive_scan {}
foreach chain {0 1 2 3} {
  lappend core_scan [expr {6 * $chain}] [expr {6 * $chain + 1}] [expr {6 * $chain + 2}] [expr {6 * $chain + 3}] [expr {6 * $chain + 4}]
  lappend receive_scan [expr {6 * $chain + 5}]
}
foreach {clock bits} [list $core_clock $core_scan $receive_clock $receive_scan $apb_clock {26}] {
  set scan_out_ports [get_ports [lmap bit $bits {string cat "scan_out\[" $bit "\]"}]]
  set_output_delay {*}$clock -max 3.9 $scan_out_ports
  set_output_delay {*}$clock -min 0.0 $scan_out_ports
}

# Sign buffer reads
# A capture register loads only on the second edge after its buffer's read, and neither buffer is
# read or written on the edge between, as the multicycle proof of the sign buffer reads shows. The
# read's 6.4 ns clock-to-output at the slow corner then has two core periods, and hold stays on the
# edge of the read.
set sign_buffers [get_cells -quiet {u_intake.u_sign_buf0.u_macro u_intake.u_sign_buf1.u_macro}]
set sign_captures [get_cells -quiet {u_streamer.capture0* u_streamer.capture1*}]

# Synthesis keeps the units as modules, where the same cells have hierarchical names
if {[llength $sign_buffers] == 0} {
  set sign_buffers [get_cells {u_intake/u_sign_buf0/u_macro u_intake/u_sign_buf1/u_macro}]
  set sign_captures [get_cells {u_streamer/capture0* u_streamer/capture1*}]
}
set_multicycle_path -setup 2 -from $sign_buffers -to $sign_captures
set_multicycle_path -hold 1 -from $sign_buffers -to $sign_captures

# APB bridge crossing
# The request toggle and the address, write data and direction it qualifies cross from clk_apb
# to clk_core; the acknowledge toggle and the read data and error it qualifies cross back. The
# qualified words are held until their toggle has passed two synchronizer stages, so each path
# is bounded below one core period (6.25 ns less 0.23 ns of uncertainty) and hold does not apply
# across.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Asynchronous resets
# The three resets assert asynchronously and reach only synchronizers, here and inside the
# partitions: reset synchronizers, and the two-flop synchronizers that clear the sample FIFO's read
# side and the APB bridge's core side at a clock edge. Their assertion is bounded at 6.0 ns from the port, below one core period of
# 6.25 ns less uncertainty, so that every synchronizer is reset by the next core edge. Each
# partition takes 3.0 ns behind its pin. Release is timed after the synchronizers.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n rst_apb_n}]
