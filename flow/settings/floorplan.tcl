# Floorplan settings

# Outline, frozen at RTL freeze from the netlist of commit f989eeb. Empty values
# size it from the netlist again.
set die_width 290.304
set die_height 254.880
set target_utilization 0.48
set aspect_ratio [expr {205.0 / 180.0}]
set min_width 198.0
set min_height 176.0
set core_margin_x 1.512
set core_margin_y 1.620

# Growth from the synthesized netlist to the placed design
set growth_hold_buffers 5000
set growth_tree_cells 500
set growth_tree_cell_area 0.35
set growth_repair_fraction 0.10

# SRAM pairs: channel between the pins, halo round each macro
set macro_halo 2.0
set pair_channel 10.0
set weight_pair_west_gap 12.0
set sram_pairs {
  pilot   {*pilot*}
  channel {*chan*}
  weight  {*weight*}
}

# Pin groups: edge, span along the edge as fractions, port patterns in order
set pin_groups {
  {south 0.04 0.30 {op_valid op_ready op_data*}}
  {south 0.31 0.36 {clk rst_n hclk hresetn test_mode scan_en}}
  {south 0.37 0.52 {scan_in* scan_out*}}
  {south 0.53 0.90 {ahb_*}}
  {west 0.28 0.78 {eq_valid eq_ready eq_last eq_data*}}
  {notch_floor 0.06 0.94 {pil_valid pil_ready pil_last pil_data*}}
  {notch_wall 0.06 0.94 {smp_valid smp_ready smp_last smp_data*}}
}
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set pin_depth 0.5

# Taps
set tap_distance 25
