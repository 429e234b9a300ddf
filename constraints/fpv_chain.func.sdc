# Chain partition, functional mode

# Clocks
# The 128 MHz grade's power run sets core_period to 7.8125 on the same layout
if {![info exists core_period]} {
  set core_period 6.25
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_rx -period 8.012 [get_ports clk_rx]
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
#
# The partition's budgets are cut from the top's, counted from this partition's mean clock
# arrival at its registers. Samples enter the top 2.8 ns after clk_rx and reach the south pins
# through a port buffer and about 20 um of wire, so the partition takes them at 3.0 ns. The top
# has no clk_rx register and times the samples from its port. At the fast corner, where hold
# binds, its clk_rx tree reaches this partition's clock pin 0.25 ns after the port and the
# partition's own tree adds about 0.2 ns up to its mean register, so a sample can arrive 0.45 ns
# ahead of that register's clock (minimum -0.5 ns, with margin). The partition carries that hold
# delay itself, once for each input. The sq_, rb_ and rpt_ ports join
# top band registers to registers just inside the north edge. Of the 6.25 ns period, less
# 0.23 ns of uncertainty, the top keeps 4.5 ns on each side of the north pins: the 0.8 ns of
# core-clock skew that the specification allows between top and partitions, a clock-to-output
# and up to half the strip of buffered wire (about 2.8 mm). That leaves the partition 1.52 ns
# from pin to register and from register to pin, which its registers just inside the north edge
# meet. Hold counts from 0 ns on the north pins, and the top repairs any early skew beyond its own
# clock-to-output.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set receive_clock [at_mean_arrival clk_rx]

# Samples from the front end
set samples [get_ports {rx_data* rx_valid rx_sts_start}]
set_input_delay {*}$receive_clock -max 3.0 $samples
set_input_delay {*}$receive_clock -min -0.5 $samples

# Sign queue and readback requests from the top band
set requests [get_ports {sq_push sq_sign sq_mark sq_flush sq_tag* sq_len* sq_nf* sq_pkf* rb_req rb_addr*}]
set_input_delay {*}$core_clock -max 4.5 $requests
set_input_delay {*}$core_clock -min 0.0 $requests

# Queue level, reports and readback data to the top band
set answers [get_ports {sq_level* rpt_valid rpt_data* rb_valid rb_data* rb_round*}]
set_output_delay {*}$core_clock -max 4.5 $answers
set_output_delay {*}$core_clock -min 0.0 $answers

# Scan ports, idle here: chains 0 to 4 on clk_core, chain 5 on clk_rx
# Scan inputs are tied off in functional mode, where every flop takes its data input. Timing
# them here would charge their shift-mode hold delay to a setup check of a path never used.
set_case_analysis 0 [get_ports {scan_in*}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_clock -max 4.5 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_output_delay {*}$receive_clock -max 4.5 [get_ports {scan_out[5]}]
set_output_delay {*}$receive_clock -min 0.0 [get_ports {scan_out[5]}]

# Sample FIFO crossing
# Gray pointers and the words they qualify cross between clk_rx and clk_core. Each is bounded
# below one period of either clock, so that the bits of a pointer land within one sampling edge
# of each other and a word settles before its pointer is seen. The shorter period is the core's
# 6.25 ns, less 0.23 ns of uncertainty, so 6.0 ns still fits. Hold does not apply across.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# Asynchronous resets
# Both resets assert asynchronously and reach only synchronizers: rst_core_n the core reset
# synchronizer, both the FIFO write side's through its combined reset, and rst_rx_n the two-flop
# synchronizer that clears the FIFO's read side at a core edge. Their assertion is bounded at 3.0 ns from the pin,
# which leaves the top 3.0 ns of its 6.0 ns bound, one core period of 6.25 ns less uncertainty.
# Release is timed after the synchronizers.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]
