source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $root/flow/common/route_config.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
source $root/flow/common/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# the release's cells were fixed for the change only, and are handed on as they were
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  $inst setPlacementStatus PLACED
  incr released
}
puts "cells set back to PLACED: $released"

# plain fillers in the sites left free, since decap cells break the kit's M1.b rule
filler_placement $fill_cells
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# extracted timing at both corners
set rcx_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
read_spef $build/final.spef
report_design_area > $reports/final_area.txt
report_worst_slack -max -digits 3 > $reports/final_slack.txt
report_tns -max -digits 3 >> $reports/final_slack.txt
report_worst_slack -min -digits 3 >> $reports/final_slack.txt
report_tns -min -digits 3 >> $reports/final_slack.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/final_paths.txt
report_checks -path_delay min -corner slow -group_path_count 10 -format end -digits 3 > $reports/final_hold_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 3 > $reports/final_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -digits 3 > $reports/final_skew.txt
report_wire_length -summary > $reports/final_wire.txt
check_antennas -report_file $reports/final_antennas.txt
report_power -corner slow > $reports/final_power.txt
