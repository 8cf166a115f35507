set target_aspect_ratio 1.5
set target_utilization 0.56
set utilization_tolerance 0.02
set bank_count 4
set bank_keepout_pin_edge 10.0
set bank_keepout_side 3.0
set hold_strip_height 3.78
set hold_strip_max_density 0.60
set pin_edge bottom
set signal_pin_layers {Metal2 Metal4}
set supply_pin_layers {TopMetal1}
set top_signal_layer Metal5
set top_layer TopMetal1
set scan_enable_port scan_en
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}
set scan_chain_limit 2000
set scan_never_last {*meta*}
