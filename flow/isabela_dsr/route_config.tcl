# clock tree, with the library's fanout limit of 8 on the clock too
set clock_gate_cell sg13g2_slgcp_1
set cts_cluster_size 8
set cts_max_slew 0.20
set cts_max_skew 0.25
set small_clock_loads 10
set clock_leaf_buffer sg13g2_buf_4

# repair after the tree
set setup_margin 0.0
# the fifos' read data pins allow 0.06 pF, which routed wires to their loads went past by up to 0.02 pF
set cap_margin 30
set slew_margin 20
# Hold is repaired to 0.15 ns, not the lane's 0.1. An input's budget counts from one register's clock arrival,
# and on extracted wires the registers behind scan_in[9] were clocked 0.08 ns later against it than the
# placement estimate showed.
set hold_margin 0.15

# The fifos' inputs get 0.05 ns of hold beyond the common margin, as the lane's banks do, because the
# placement estimate reads their hold better than extraction. The minimum delay is set in the repair
# session only.
set fifo_hold_extra 0.05
proc fifo_inputs {} {
  global macros
  set inputs {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro"] -filter "direction == input"] {
      if {![regexp {_(CLK|DLY|BIST_\w+)(\[\d+\])?$} [get_full_name $pin]]} { lappend inputs $pin }
    }
  }
  return $inputs
}

# diodes at the lanes' edges, since nets that cross into an abstract can break the antenna rule unseen
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# global route, with capacity taken off metal2 under the rails and pins
set route_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.2 Metal5 0.2}
set route_congestion_iterations 100

# detailed route
set route_iterations 64

# fillers
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
