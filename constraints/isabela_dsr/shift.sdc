create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# data edges, derived in doc/specification.rst
set_max_transition -data_path 0.9 [all_clocks]

# test_mode is 1 in scan test, so the clock mux clocks the register port from clk and the reset
# synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free and no crossing exception applies here. In a capture cycle scan_en is 0 and both register
# domains capture on clk, so the paths between them get setup and hold on the common clock like the shift paths.

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# the tester drives and samples every port but the clock, resets included
set shift_inputs [get_ports {
  rst_n cam_valid cam_data[*] cam_first vox_ready
  reg_clk reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]
  scan_en test_mode scan_in[*]
}]
set_input_delay {*}$outside -max 20.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
