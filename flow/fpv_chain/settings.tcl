# Chain partition settings

set design fpv_chain

# Outline: 2,711 sites by 245 rows of core, which start at 3.78 um
set die_width 1307.04
set die_height 932.76
set core_margin 2.88
set target_utilization 60.0
set placed_utilization 57.8

# CIR banks
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_halo 5.0
set capture_depth 30.0

# Pins
set pin_layers {Metal2 Metal4}
set south_pins {rx_data* rx_valid rx_sts_start clk_rx rst_rx_n}
set pin_margin 20.0

# Routing
set signal_layers Metal1-Metal5
set top_signal_layer Metal5

# Grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 74.3
set strap_offset 20.0
set bank_strap_width 2.0
set bank_strap_pitch 12.0

# Scan chains: clock, edge, chain count, first scan port bit
set scan_chains {
  {clk_core rise 5 0}
  {clk_rx rise 1 5}
}
set scan_chain_limit 1500
set scan_band 40.0
set scan_enable_fanout 8
# Leaves of drive 1. Both modes hold the scan enable by case analysis, and its one change before
# a 40 ns shift needs no sharp edge: the slowest leaf load's slew is 1.11 ns at the slow corner,
# within the cells' 2.51 ns limit.
set scan_enable_leaf_buffer sg13g2_buf_1

# Placement
set port_buffer sg13g2_buf_4
set place_density 0.66

# Spare cells for metal-only changes. A group sits at the centre of each cell of a grid over the
# core (x0 y0 x1 y1 in um, columns, rows), and every other group holds a scan register on
# clk_core. A grid point in a bank's halo or read strip moves to the nearest free row.
set spare_grids {
  {2.88 3.78 1304.16 929.88 4 4 alternate}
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
set spare_free_regions {}

# Clock tree
set clock_fanout 8
set clock_max_skew 0.15
set clock_tree_slew 0.1
set macro_clock_lead 0.5
set macro_tap_radius 800.0
# A bank's clock pin further than this from its tap gets a buffer of its own there, as at the top,
# so that its long wire keeps the pin's edge within the 0.35 ns clock-path limit
set macro_clock_driver sg13g2_buf_8
set macro_clock_reach 100.0

# Timing repair
set setup_margin 0.05
set hold_margin 0.1
set hold_cell sg13g2_dlygate4sd2_1

# Hold repair on the extracted wires aims lower than the repairs on estimates above, as at the top
set routed_hold_margin 0.05
set eco_rounds 3

# Global and detailed routing. The adjustments keep part of Metal2 and Metal3 free for pin access.
set layer_adjustments {Metal1 0.8 Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set congestion_iterations 100

# The repaired partition can leave up to three gcell edges a track over the adjusted capacity of
# Metal1, whose adjustment leaves a fifth of its tracks, at the bank's readback pins. Detailed
# routing closes such edges, and the route stage's checks then want no router violation.
set tolerated_overflow_edges 3
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_slack_floor -0.1
