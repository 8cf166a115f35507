create_clock -name clk -period 9.615 [get_ports clk]
set_clock_uncertainty -setup 0.2885 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# data edges, derived in doc/specification.rst
set_max_transition -data_path 0.9 [all_clocks]

# test_mode is 0 in functional operation, so the clock mux passes reg_clk and both reset synchronizers
# are in use
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in functional operation. It is timed in shift, since with half the period outside and the lanes' own
# trees behind their pins it cannot reach the far lanes within one cycle of clk.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [get_ports cam_ready]
set_load 0.05 [get_ports {vox_valid vox_data[*] vox_last}]
set_load 0.02 [get_ports {reg_ack reg_rdata[*]}]
set_load 0.02 [get_ports {scan_out[*]}]

# port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# camera, receiver next to the west edge
set camera_inputs [get_ports {cam_valid cam_data[*] cam_first}]
set_input_delay {*}$core_outside -max 3.8 $camera_inputs
set_input_delay {*}$core_outside -min 0.0 $camera_inputs
set_output_delay {*}$core_outside -max 3.8 [get_ports cam_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cam_ready]

# voxel stream, frame writer across the die
set voxel_outputs [get_ports {vox_valid vox_data[*] vox_last}]
set_input_delay {*}$core_outside -max 4.8 [get_ports vox_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports vox_ready]
set_output_delay {*}$core_outside -max 4.8 $voxel_outputs
set_output_delay {*}$core_outside -min 0.0 $voxel_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 18.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 18.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# scan enable and scan ports, half the period each
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 4.81 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 4.81 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# the resets are asserted asynchronously and reach only their synchronizers, whose outputs are timed as
# recovery and removal
set_max_delay 9.6 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# no hold on an asynchronous input
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# reg_clk and clk are asynchronous. Every crossing is synchronized or held stable by the four-phase
# handshake, so only its delay is bounded.
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold across the asynchronous crossing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
