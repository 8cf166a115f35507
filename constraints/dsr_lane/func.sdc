create_clock -name clk -period 9.615 [get_ports clk]
set_clock_uncertainty -setup 0.2885 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# data edges, derived in doc/specification.rst
set_max_transition -data_path 0.9 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.04 [all_outputs]
set_max_transition 1.0 [all_outputs]

# port budgets, counted from the lane's mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# registered data ports
set data_inputs [get_ports {pix_valid pix_data[*] pix_first pix_close cfg_valid cfg_addr[*] cfg_data[*] cfg_start vox_ready}]
set data_outputs [get_ports {pix_ready vox_valid vox_data[*] vox_last stat_busy stat_error}]
set_input_delay {*}$outside -max 6.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 6.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# reset release and scan enable, buffer trees on both sides
set tree_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 4.5 $tree_inputs
set_input_delay {*}$outside -min 0.0 $tree_inputs

# scan ports
set_input_delay {*}$outside -max 4.5 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
