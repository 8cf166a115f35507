source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $root/flow/common/route_config.tcl
set mode $::env(ECO_MODE)
read_db $::env(ECO_FROM)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# one mode a session, as in the release's own repair
set ::clock_tree_built 1
read_sdc $root/constraints/$design/$mode.sdc
source $root/flow/common/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set_propagated_clock [all_clocks]
set_max_transition $data_transition [current_design]

# the release's cells stay where and as they are, so only new cells can be sized or added
set frozen 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  $inst setDoNotTouch 1
  incr frozen
}
puts "frozen cells: $frozen"

# repair on extracted wires, then routing of the changed nets
set rcx_rules $platform_dir/rcx_patterns.rules
set eco_drc_report $reports/eco_${mode}_drc.rpt
set eco_hold [expr {$mode in $eco_hold_modes}]
source $::env(ECO_HOOK)
check_placement
set violations [check_antennas -report_file $reports/eco_${mode}_antennas.txt]
if {$violations > 0} { error "$violations antenna violations after the $mode repair" }

write_db $::env(ECO_TO)
write_def [file rootname $::env(ECO_TO)].def
