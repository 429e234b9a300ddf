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
# between the sign buffers, which is wider for them. The gap west of the first sign buffer is as
# wide, because the buffers' address and data nets and the log's read bus meet at its mouth.
set macro_gaps {20.0 20.0 40.0 40.0}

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
set south_pins {rx* clk_rx rst_rx_n}
set reset_pins {rst_rx_n clk_rx bottom rst_core_n clk_core top}
set reset_pin_reach 5.0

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

# Spare cells for metal-only changes. A group sits at the centre of each cell of a grid (x0 y0 x1
# y1 in um, columns, rows), and every other group of the north grids holds a scan register on
# clk_core: in the west fence, in the band under the macro row, and in the south margin without
# registers, which clk_core does not reach. A grid point in a keep-out moves to the nearest free row.
# The west grid starts at the fence, since groups in the band below it crowded the partitions'
# north buses there.
set spare_grids {
  {2.88 993.18 2769.60 1186.92 5 2 alternate}
  {2769.60 954.76 5340.00 993.18 4 1 alternate}
  {2.88 3.78 5340.00 18.00 2 1 none}
}
set spare_group {
  sg13g2_inv_2 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 1
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_a21o_1 1
  sg13g2_mux2_1 1
  sg13g2_buf_2 1
  sg13g2_dlygate4sd2_1 1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_flop_clock clk_core
set spare_scan_enable scan_en
set spare_tie_fanout 8
set spare_free_regions {west_units}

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

# The hold cells of the sign inputs sit at the intake's data pins, where they also delay sts_valid,
# so hold repair keeps this much setup slack where it can
set hold_setup_margin 0.6

# The constraints' hold uncertainty, and what the sign intake's data registers get on top of it
# while the routed layout is repaired
set hold_uncertainty 0.05
set port_hold_margin 0.2
set eco_rounds 3

# Global and detailed routing. The adjustments keep part of Metal2 and Metal4 free for the pins of
# the macros and of the partitions' north edges. The nets that the band can't hold climb over the
# macro row, so Metal5 and the top metals keep no reserve, and Metal3 little. The routes that climb
# from chain 1's crowded north pins through the band below the fence need the vertical tracks, so
# Metal2 and Metal4 keep only 0.1 and 0.05.
set layer_adjustments {Metal2 0.1 Metal3 0.05 Metal4 0.05 Metal5 0.0 TopMetal1 0.0 TopMetal2 0.0}
set congestion_iterations 100

# At 6.25 ns the repaired top leaves from one to seven gcell edges a track over the adjusted
# capacity, which move between runs: above chain 1's north pins where their wires climb into the
# fence, in the band below the sign buffers and at the north pins. Detailed routing closes such
# edges, and the route stage's checks then want no router violation.
set tolerated_overflow_edges 8
set antenna_cell sg13g2_antennanp

# Antenna repair leaves each net this share, in percent, below the limit. The strict antenna check,
# which credits diodes alone, found 198.9 against 200 on the new outline with 10%.
set antenna_margin 20
set route_slack_floor -0.1
