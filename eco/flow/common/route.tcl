source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $root/flow/common/route_config.tcl
read_db $::env(ECO_FROM)
set ::clock_tree_built 1
source $root/flow/common/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# nets of the edit, the only ones without wires
proc open_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend nets [$net getName] }
  }
  return $nets
}
set edited [open_nets]
puts "nets to route: [llength $edited]"
set file [open $reports/eco_route_nets.txt w]
puts $file [join [lsort $edited] \n]
close $file

# An incremental session routes only the nets without wires, and the router keeps the wires
# that it finds, moving a neighbour only where a new wire needs the room.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/eco_groute_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

set violations [check_antennas -report_file $reports/eco_route_antennas.txt]
if {$violations > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations [check_antennas -report_file $reports/eco_route_antennas.txt]
  if {$violations > 0} { error "$violations antenna violations left after repair" }
}
set left [open_nets]
if {[llength $left] > 0} { error "nets left without wires: [lrange $left 0 19]" }

write_db $::env(ECO_TO)
write_def [file rootname $::env(ECO_TO)].def
