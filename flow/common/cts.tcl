source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $root/flow/common/route_config.tcl
read_db $build/placed.odb
source $root/flow/common/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# where a level keeps hold strips along its macros' pin edges, they stay blocked until hold repair
set strips {}
if {[info exists hold_strip]} {
  set halo [expr {round($bank_halo_pin_edge * $dbu)}]
  set height [expr {round($hold_strip * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set y1 [expr {[$box yMax] + $halo}]
    } else {
      set y1 [expr {[$box yMin] - $halo - $height}]
    }
    lappend strips [odb::dbBlockage_create $block [$box xMin] $y1 [$box xMax] [expr {$y1 + $height}]]
  }
}

# clock tree
estimate_parasitics -placement
set tree_options {}
if {[info exists ::env(TREE_HOOK)] && $::env(TREE_HOOK) ne ""} { source $root/$::env(TREE_HOOK) }
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$tree_options

# gated clocks that the tree builder left without a tree get one buffer for each group of eight registers
set patched 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {$buffered || [llength $sinks] > $small_clock_loads} continue
  regsub -all {[^A-Za-z0-9_]} [$inst getName] _ stem
  for {set first 0} {$first < [llength $sinks]} {incr first $cts_cluster_size} {
    set group [lrange $sinks $first [expr {$first + $cts_cluster_size - 1}]]
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [get_pins $group] -buffer_name ${stem}_leaf -net_name ${stem}_leaf
  }
  incr patched
}
puts "gated clocks given a tree: $patched"

# A clock mux input ends a clock net that the tree builder does not balance, since case analysis
# stops the tree there in one mode. An input far from its driver gets a buffer half way, so that
# its edge stays within the data bound in the mode that does not select it.
set dbu [$block getDefUnits]
set mux_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {clock_mux\.u_mux$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "S"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [lindex [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found_load load_x load_y
    if {!$found || !$found_load} continue
    set distance [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($dbu)}]
    if {$distance < $clock_mux_buffer_distance} continue
    regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[[$iterm getMTerm] getName]" _ stem
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]] \
      -buffer_name ${stem}_far -net_name ${stem}_far
    incr mux_buffers
  }
}
puts "clock mux inputs given a buffer: $mux_buffers"

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $root/constraints/$design/func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
set_max_transition $data_transition [current_design]
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
detailed_placement

# hold at both corners, the macro inputs with more margin
foreach strip $strips { odb::dbBlockage_destroy $strip }
estimate_parasitics -placement
set macros_in [macro_inputs]
set_min_delay $macro_hold_extra -to $macros_in
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -to $macros_in
detailed_placement
check_placement

write_db $build/cts.odb
write_def $build/cts.def

# reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_cts -out_file $reports/cts_tree.txt
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_clock_skew -hold -digits 3 >> $reports/cts_skew.txt
report_design_area > $reports/cts_area.txt
report_worst_slack -max -digits 3 > $reports/cts_slack.txt
report_tns -max -digits 3 >> $reports/cts_slack.txt
report_worst_slack -min -digits 3 >> $reports/cts_slack.txt
report_tns -min -digits 3 >> $reports/cts_slack.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/cts_paths.txt
report_checks -path_delay min -corner slow -group_path_count 10 -format end -digits 3 > $reports/cts_hold_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 3 > $reports/cts_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
