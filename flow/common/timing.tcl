read_sdc $root/constraints/$design/func.sdc
source $root/flow/common/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
