source $::env(PROJECT_ROOT)/flow/common/open.tcl
read_db $build/pdn.odb
source $root/flow/common/timing.tcl
source $root/flow/common/scan.tcl
set block [ord::get_db_block]

global_placement -density $place_density

# the open cell of each REVISION tie pair beside the cell that drives the bit
foreach inst [$block getInsts] {
  if {![string match u_register_file.u_revision_code/* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
  regexp {^(.*)_(high|low)$} [$inst getName] -> bit side
  set partner [$block findInst ${bit}_[expr {$side eq "high" ? "low" : "high"}]]
  if {$partner eq "NULL"} { error "no partner of [$inst getName]" }
  lassign [$partner getLocation] x y
  $inst setLocation $x $y
}

# the top's two chains by location
set chains [stitch_scan_chains $block $scan_chains $scan_chain_limit $scan_strip_height]
set chain_report [open $build/scan_chains.txt w]
puts $chain_report "input output flops clock_changes length_um"
foreach chain $chains { puts $chain_report $chain }
close $chain_report

# port buffers, then trees for scan enable, reset and the long spine wires
buffer_ports
# inputs under case analysis in func get no port buffer, though scan_en switches in shift
foreach name $held_inputs {
  insert_buffer -buffer_cell $port_buffer -net [get_name [get_nets -of_objects [get_ports $name]]] \
    -buffer_name ${name}_port -net_name ${name}_buffered
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $build/placed.odb
write_def $build/placed.def

# reports at the slow corner
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_design_area > $reports/place_area.txt
report_worst_slack -max -digits 3 > $reports/place_setup.txt
report_tns -max -digits 3 >> $reports/place_setup.txt
report_checks -path_delay max -corner slow -format slack_only -digits 3 >> $reports/place_setup.txt
report_worst_slack -min -digits 3 > $reports/place_hold.txt
report_tns -min -digits 3 >> $reports/place_hold.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_checks -path_delay max -corner slow -group_path_count 40 -format end > $reports/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_power -corner slow > $reports/place_power.txt

# outline, use and cells of the top's own logic
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set counts [dict create logic 0 flops 0 buffers 0 ties 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    dict incr counts buffers
  } elseif {[regexp {^sg13g2_tie} $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic
    if {[regexp {^sg13g2_s?dfrbp} $name]} { dict incr counts flops }
  }
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "die_um %.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_um2 %.0f" $core_area]
puts $summary [format "macro_um2 %.0f" $macro_area]
puts $summary [format "cell_um2 %.0f" $cell_area]
puts $summary [format "utilization %.4f" [expr {$cell_area / ($core_area - $macro_area)}]]
dict for {kind count} $counts { puts $summary "$kind $count" }
close $summary
