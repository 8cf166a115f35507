source $::env(PROJECT_ROOT)/constraints/dsr_lane/func.sdc

# a path through a register that synthesis no longer makes
set_multicycle_path -setup 2 -to [get_pins u_walker/w_old_reg/D]
set_false_path -from [get_ports cfg_strobe]
