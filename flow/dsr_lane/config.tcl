set design dsr_lane
set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist}
set reset_port rst_n

# outline, derived in doc/floorplan.rst
set core_width 1468.32
set core_height 979.02
set core_margin_x 4.80
set core_margin_y 3.78

# bank keep-outs and hold room
set bank_halo_pin_edge 10.0
set bank_halo_side 3.0
set hold_strip 3.78

# pins
set pin_edge_margin 2.0
set pin_groups {
  {pix_valid pix_ready pix_first pix_close pix_data[*]}
  {cfg_valid cfg_start cfg_addr[*] cfg_data[*]}
  {scan_in[*] scan_en rst_n clk scan_out[*]}
  {vox_ready vox_valid vox_last vox_data[*]}
  {stat_busy stat_error}
}

# scan
set scan_enable_port scan_en
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}
set scan_chain_limit 2000

# placement
set place_density 0.72
set scan_strip_height 7.56

# power grid, derived in doc/floorplan.rst
set rail_width 0.44
set top_stripe_width 2.2
set top_stripe_pitch 75.6
set top_stripe_offset 20.0
set bank_stripe_width 2.0
set bank_stripe_pitch 37.8
set bank_stripe_offset 10.0
