source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $root/flow/common/route_config.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source $root/flow/common/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# The lanes' abstracts state no antenna area that the router can trust, so a net across a lane's edge
# can break the rule in the merged layout while check_antennas passes. Each lane input and each gate
# that a lane drives gets a diode of its own, placed at the pin and then legalized. Repairs can move
# a pin to a new net, so the diodes follow their pins on every call.
proc protect_lane_pins {} {
  global block blocks antenna_diode
  set master [[ord::get_db] findMaster $antenna_diode]
  set targets {}
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ni $blocks} continue
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {[$load isInputSignal] && [[$inst getMaster] getName] ni [concat $blocks $antenna_diode]} {
            lappend targets $load
          }
        }
      }
    }
  }
  set added 0
  set moved 0
  foreach iterm $targets {
    set net [$iterm getNet]
    regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ stem
    set name lane_diode_$stem
    set diode [$block findInst $name]
    if {$diode eq "NULL"} {
      set diode [odb::dbInst_create $block $master $name]
      incr added
    } elseif {[[$diode findITerm A] getNet] ne $net} {
      [$diode findITerm A] disconnect
      incr moved
    } else {
      continue
    }
    [$diode findITerm A] connect $net
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
  }
  puts "lane pin diodes: [llength $targets] pins, $added added, $moved moved"
}

set has_lanes [info exists blocks]
if {$has_lanes} {
  protect_lane_pins
  global_connect
  detailed_placement
  check_placement
}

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
set_max_transition $data_transition [current_design]
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
set macros_in [macro_inputs]
set_min_delay $macro_hold_extra -to $macros_in
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -to $macros_in
if {$has_lanes} {
  protect_lane_pins
  global_connect
}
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
