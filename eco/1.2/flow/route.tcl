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

# every cell with its master, place and orientation
proc cells {} {
  global block
  lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] }]
}

proc require_clean {stage} {
  global reports
  set drc $reports/r12_route_drc.rpt
  if {[file exists $drc] && [file size $drc] > 0} { error "$stage left DRC markers, see $drc" }
}

set edited [open_nets]
set placed [cells]
puts "nets to route: [llength $edited]"
set file [open $reports/r12_route_nets.txt w]
puts $file [join [lsort $edited] \n]
close $file

# The router keeps the wires that it finds and moves a neighbour only where a new wire needs the room.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/r12_groute_congestion.rpt
detailed_route -output_drc $reports/r12_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
require_clean "detailed route"

# A metal-only change can add no diode, so an antenna violation is mended by a bridge to the layer above,
# and one that the bridges leave fails the stage.
set violations [check_antennas -report_file $reports/r12_route_antennas.txt]
if {$violations > 0} {
  file copy -force $reports/r12_route_antennas.txt $reports/r12_route_antennas_first.txt
  repair_antennas -jumper_only -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/r12_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  require_clean "detailed route after the bridges"
  set violations [check_antennas -report_file $reports/r12_route_antennas.txt]
  if {$violations > 0} { error "$violations antenna violations left after bridging, see $reports/r12_route_antennas.txt" }
}

set left [open_nets]
if {[llength $left] > 0} { error "nets left without wires: [lrange $left 0 19]" }
if {[cells] ne $placed} { error "the route added, removed, moved or resized cells" }

write_db $::env(ECO_TO)
write_def [file rootname $::env(ECO_TO)].def
