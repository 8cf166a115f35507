source $::env(PROJECT_ROOT)/flow/common/open.tcl
read_db $build/floorplan.odb
source $root/flow/common/timing.tcl
source $root/flow/common/scan.tcl

set block [ord::get_db_block]
set swapped [swap_scan_flops $block $scan_enable_port]
puts "scan flops swapped: $swapped"

write_db $build/scan.odb
write_def $build/scan.def
report_design_area
