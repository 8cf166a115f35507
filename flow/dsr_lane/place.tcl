source $::env(PROJECT_ROOT)/flow/common/open.tcl
read_db $build/pdn.odb
source $root/flow/common/timing.tcl
source $root/flow/common/scan.tcl
set block [ord::get_db_block]

global_placement -density $place_density -skip_io

# chains by location
set chains [stitch_scan_chains $block $scan_chains $scan_chain_limit $scan_strip_height]
set chain_report [open $build/scan_chains.txt w]
puts $chain_report "input output flops clock_changes length_um"
foreach chain $chains { puts $chain_report $chain }
close $chain_report

# port buffers, then trees for scan enable and reset
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# the pin-edge strips are free for the hold buffers of later stages
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

write_db $build/placed.odb
write_def $build/placed.def

# reports at the slow corner
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_design_area > $reports/place_area.txt
report_worst_slack -max -digits 3 > $reports/place_setup.txt
report_tns -max -digits 3 >> $reports/place_setup.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_checks -path_delay max -corner slow -group_path_count 30 -format end > $reports/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_power -corner slow > $reports/place_power.txt
