source $::env(PROJECT_ROOT)/flow/common/open.tcl
read_db $build/scan.odb
source $root/flow/common/timing.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the supply pins on topmetal1
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $top_stripe_width -pitch $top_stripe_pitch -offset $top_stripe_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# metal5 across the banks' upright metal4 supply pins
define_pdn_grid -name banks -macro -cells $macros -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $bank_stripe_width -pitch $bank_stripe_pitch -offset $bank_stripe_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers [list Metal5 $supply_pin_layer]

pdngen

write_db $build/pdn.odb
write_def $build/pdn.def
