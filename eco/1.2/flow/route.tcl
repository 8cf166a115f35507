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

# The routed 1.1 top is read from its DEF, since a session holds one database. The names keep the DEF's
# escapes, as the database's own do.
proc base_cells {def} {
  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  set file [open $def]
  set count ""
  set cells {}
  while {[gets $file line] >= 0} {
    if {$count eq ""} {
      regexp {^COMPONENTS (\d+) ;} $line -> count
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^ *- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$} $line -> name master x y orient]
        || ![dict exists $orients $orient]} {
      close $file
      error "$def: unread component line: $line"
    }
    lappend cells [list $name $master $x $y [dict get $orients $orient]]
  }
  close $file
  if {$count eq "" || [llength $cells] != $count} { error "$def: [llength $cells] placed components read of [expr {$count eq "" ? "none" : $count}]" }
  lsort $cells
}

# cells removed, changed or added against the base
proc cell_changes {base now} {
  set before {}
  set after {}
  foreach cell $base { dict set before [lindex $cell 0] [lrange $cell 1 end] }
  foreach cell $now { dict set after [lindex $cell 0] [lrange $cell 1 end] }
  set changes {}
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend changes "removed $name"
    } elseif {[dict get $after $name] ne $place} {
      lappend changes "changed $name $place -> [dict get $after $name]"
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} { lappend changes "added $name $place" }
  }
  return $changes
}

proc require_clean {stage} {
  global reports
  set drc $reports/r12_route_drc.rpt
  if {[file exists $drc] && [file size $drc] > 0} { error "$stage left DRC markers, see $drc" }
}

set base [base_cells [file rootname $::env(R12_BASE)].def]
set edited [open_nets]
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
  set first $violations
  repair_antennas -jumper_only -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/r12_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  require_clean "detailed route after the bridges"
  set violations [check_antennas -report_file $reports/r12_route_antennas.txt]
  puts "antenna violations: $first before the bridges, $violations after"
  if {$violations > 0} { error "$violations antenna violations left after bridging, see $reports/r12_route_antennas.txt" }
}

set left [open_nets]
if {[llength $left] > 0} { error "nets left without wires: [lrange $left 0 19]" }
set changes [cell_changes $base [cells]]
if {[llength $changes] > 0} {
  error "cells differ from the routed 1.1 top ([llength $changes]): [join [lrange $changes 0 9] {; }]"
}
puts "cells as in the routed 1.1 top: [llength $base]"

write_db $::env(ECO_TO)
write_def [file rootname $::env(ECO_TO)].def
