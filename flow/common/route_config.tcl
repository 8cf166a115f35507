# clock tree, with the library's fanout limit of 8 on the clock too
set clock_gate_cell sg13g2_slgcp_1
set cts_cluster_size 8
set cts_max_slew 0.20
set cts_max_skew 0.25
set small_clock_loads 10
set clock_leaf_buffer sg13g2_buf_4
set clock_mux_buffer_distance 300

# repair after the tree
set setup_margin 0.0
set cap_margin 0
set slew_margin 0

# The constraints bound data edges on the clocks' data paths. Repair holds every net to that bound, also
# scan enable and the test inputs, which the functional constraints hold constant.
set data_transition 0.9

# The macros' inputs lose about 0.05 ns of hold at the fast corner between the placement estimate and
# sign-off's extraction, so hold repair asks them for that much more. The minimum delay is set in the
# repair session only and never reaches the committed constraints.
set macro_hold_extra 0.05
proc macro_inputs {} {
  global macros
  set inputs {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro"] -filter "direction == input"] {
      if {![regexp {_(CLK|DLY|BIST_\w+)(\[\d+\])?$} [get_full_name $pin]]} { lappend inputs $pin }
    }
  }
  return $inputs
}

# global route, with capacity taken off metal2 under the rails and pins
set route_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.2 Metal5 0.2}
set route_congestion_iterations 100
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# detailed route
set route_iterations 64

# repair on extracted wires after routing, with the slews a quarter inside the bound, since sign-off's
# extraction reads long nets up to a tenth slower than the flow's
set eco_slew_margin 25

# Shift clocks the register port's flops from clk through its clock mux, a tree that the functional
# hold repair before routing never times, so the shift repair also mends hold.
set eco_hold_modes {shift}
set eco_hold_margin 0.05

# fillers
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# the level's own
source $root/flow/$design/route_config.tcl
