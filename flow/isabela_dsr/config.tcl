set design isabela_dsr
set macros {RM_IHPSG13_2P_256x16_c2_bm_bist}
set reset_port {rst_n reg_rst_n}

# the lane, known by its abstract and timing views
set blocks {dsr_lane}
set lane_macros {RM_IHPSG13_2P_1024x32_c2_bm_bist}
set block_view_dir $::env(BLOCK_VIEW_DIR)

# the top routes over the lanes on topmetal2
set signal_layers Metal2-TopMetal2

# outline, derived in doc/floorplan.rst
set aspect_ratio 1.3
set edge_margin_x 20.16
set edge_margin_y 22.68
set lane_channel 24.96
set row_height 3.78

# lanes and fifos, placed by instance name
set lane_slots {
  u_lane0 north west
  u_lane1 south west
  u_lane2 north east
  u_lane3 south east
}
set fifo_slots {
  u_fifo0 north west
  u_fifo1 south west
  u_fifo2 north east
  u_fifo3 south east
}
set macro_halo 3.0
set fifo_back_gap 3.78
set fifo_window_gap 60.0
set fifo_halo_pin_edge 8.0
set fifo_halo_side 3.0
set lane_window_keepout 6.0

# pins, each edge in order of its groups, south to north or west to east
set pin_edge_margin 4.0
set pin_size_long 1.0
set pin_size_short 0.2
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set pin_pitch_horizontal 0.42
set south_pin_overhang 20.0
set pin_groups(west) {
  {scan_in[*] scan_out[*] scan_en test_mode}
  {rst_n clk}
  {cam_valid cam_ready cam_first cam_data[*]}
}
set pin_groups(east) {
  {vox_valid vox_ready vox_last vox_data[*]}
}
set pin_groups(south) {
  {reg_clk reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
}

# scan, the top's own two chains
set scan_enable_port scan_en
set scan_chains {
  {scan_in[8] scan_out[8]}
  {scan_in[9] scan_out[9]}
}
set scan_chain_limit 2000
set held_inputs {scan_en test_mode}
set port_buffer sg13g2_buf_1
set scan_strip_height 37.8

# placement
set place_density 0.60

# power grid, derived in doc/floorplan.rst
set rail_width 0.44
set spine_stripe_width 2.2
set spine_stripe_spacing 6.0
set spine_stripe_pitch 75.6
# topmetal2 stays at 5 um, since wider lines bring in the kit's 5 um spacing rule TM2.bR against every line beside them
set die_stripe_width 5.0
set die_stripe_pitch 75.6
# the stripes lie symmetric about the die's horizontal centre line (centres at 9.45 um plus multiples of
# 37.8 um), so that they cross every lane, mirrored or not, at the same lane-local heights, where the
# lane's topmetal2 fill leaves them room
set die_stripe_offset 24.57
set fifo_stripe_width 2.0
set fifo_stripe_pitch 37.8
set fifo_stripe_offset 10.0
