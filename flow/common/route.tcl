source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $root/flow/common/route_config.tcl
read_db $build/groute.odb
set ::clock_tree_built 1
source $root/flow/common/timing.tcl
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# antennas left by the router, then a check of the final wires
set violations [check_antennas -report_file $reports/route_antennas.txt]
if {$violations > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations [check_antennas -report_file $reports/route_antennas.txt]
  if {$violations > 0} { error "$violations antenna violations left after repair" }
}

write_db $build/route.odb
write_def $build/route.def
