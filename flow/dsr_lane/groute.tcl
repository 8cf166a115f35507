source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $root/flow/dsr_lane/route_config.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source $root/flow/common/timing.tcl
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# capacity, metal2 held back for pin access under the rails
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $reports/groute_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/groute_slack_before.txt
report_tns -max -digits 3 >> $reports/groute_slack_before.txt
report_worst_slack -min -digits 3 >> $reports/groute_slack_before.txt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set banks_in [bank_inputs]
set_min_delay $bank_hold_extra -to $banks_in
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -to $banks_in
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# antenna diodes on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $reports/groute_antennas.txt

write_db $build/groute.odb
write_def $build/groute.def

# reports
estimate_parasitics -global_routing
report_design_area > $reports/groute_area.txt
report_worst_slack -max -digits 3 > $reports/groute_slack.txt
report_tns -max -digits 3 >> $reports/groute_slack.txt
report_worst_slack -min -digits 3 >> $reports/groute_slack.txt
report_tns -min -digits 3 >> $reports/groute_slack.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/groute_paths.txt
report_checks -path_delay min -corner slow -group_path_count 10 -format end -digits 3 > $reports/groute_hold_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 3 > $reports/groute_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_wire_length -summary -global_route > $reports/groute_wire.txt
