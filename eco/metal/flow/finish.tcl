source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $root/flow/common/route_config.tcl
read_db $build/route.odb
set ::clock_tree_built 1
source $root/flow/common/timing.tcl
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# no cell or filler changes in a metal-only change, so the routed database is written as it is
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
report_worst_slack -max -digits 3 > $reports/final_slack.txt
report_tns -max -digits 3 >> $reports/final_slack.txt
report_worst_slack -min -digits 3 >> $reports/final_slack.txt
report_tns -min -digits 3 >> $reports/final_slack.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 3 > $reports/final_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_wire_length -summary > $reports/final_wire.txt
check_antennas -report_file $reports/final_antennas.txt
