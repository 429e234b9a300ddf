# Top level settings

set design fpv_top

# Outline: four partitions with their channels and margins, and 313 rows of core
set die_width 5343.16
set die_height 1188.3
set core_margin {3.78 1.38 2.88 2.88}

# Partitions in a row at the south, in chain order
set partition_master fpv_chain
set partition_origin {20.0 20.0}
set partition_gap 25.0

# Macros in one row along the north edge, west to east, ending over the last partition: master
# and instance name pattern
set macro_row {
  {RM_IHPSG13_1P_256x32_c2_bm_bist *geo*}
  {RM_IHPSG13_1P_256x32_c2_bm_bist *cal*}
  {RM_IHPSG13_1P_256x64_c2_bm_bist *log*}
  {RM_IHPSG13_1P_512x32_c2_bm_bist *buf0*}
  {RM_IHPSG13_1P_512x32_c2_bm_bist *buf1*}
}
# Gaps between neighbours of the row, west to east. The sign intake's 36 pins come down the gap
# between the sign buffers, which is wider for them.
set macro_gaps {20.0 20.0 20.0 40.0}

# Units fenced west of the macro row, by instance name
set west_units {u_angle_checker u_regs u_apb_slave u_apb_bridge u_result}
set capture_depth 20.0
set fence_gap 100.0
set fence_drop 0.0
set spine_width 120.0
set spine_height 30.0
set south_margin_density 10
set macro_halo 2.4
set partition_halo 2.0

# Pins
set pin_layers {Metal2 Metal4}
set south_pins {rx* clk_rx}
set centre_pins {clk_core}
set gap_pins {
  {{sts_* rst_core_n rst_rx_n} *buf0* *buf1*}
}
set pin_margin 20.0

# Routing
set signal_layers Metal2-TopMetal2
set top_signal_layer TopMetal2

# Grid
set rail_width 0.44
set vertical_layer TopMetal1
set vertical_width 4.0
set vertical_pitch 75.6
set vertical_offset 20.0
set channel_strap_width 4.0
set channel_strap_spacing 2.0
set horizontal_layer TopMetal2
set horizontal_width 4.0
set horizontal_spacing 2.0
set horizontal_pitch 51.6
set horizontal_offset 0.22
set macro_strap_width 2.0
set macro_strap_pitch 24.0

# Scan chains: clock, edge, chain count, first scan port bit
set scan_chains {
  {clk_core rise 2 24}
  {clk_apb rise 1 26}
}
set scan_chain_limit 1500
set scan_band 40.0
set scan_enable_fanout 8

# Placement
set port_buffer sg13g2_buf_4
set place_density 0.5

# Clock tree
set clock_fanout 8
set clock_max_skew 0.15
set clock_tree_slew 0.1
set macro_clock_lead 0.5
set macro_tap_radius 800.0

# A tap 410 um from the log's clock pin gave it 0.46 ns of slew at the slow corner
set macro_clock_driver sg13g2_buf_8
set macro_clock_reach 100.0
set block_clock_spread 0.8
set margin_tree_buffer sg13g2_buf_16
set margin_tree_y 7.56
set margin_tree_width *3
set margin_tree_spacing *2

# Timing repair
set setup_margin 0.05
set hold_margin 0.05
set hold_cell sg13g2_dlygate4sd2_1

# Sign-off read 2.96 ns of slew at a scan enable buffer, over the cell's limit of 2.51 ns, on a net
# that the ECO's extraction put at 0.47 ns, so the ECO drives the scan enable tree with this size
# and puts a repeater on every net at least this often, in um
set scan_enable_tree_buffer sg13g2_buf_8
set max_wire_length 800

# The ECO times its own extraction of the routed wires, which read the sign intake's input hold
# 0.03 ns better than the corner extractions of the final stage, so it pads hold to 0.07 ns
set eco_hold_margin 0.07

# Global and detailed routing. The adjustments keep part of Metal2 and Metal4 free for the pins of
# the macros and of the partitions' north edges. The nets that the band can't hold climb over the
# macro row, so Metal5 and the top metals keep no reserve, and Metal3 little.
set layer_adjustments {Metal2 0.2 Metal3 0.05 Metal4 0.1 Metal5 0.05 TopMetal1 0.0 TopMetal2 0.0}
set congestion_iterations 100

# The route that detailed routing follows must have no gcell edge over capacity
set tolerated_overflow_edges 0
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_slack_floor -0.1
