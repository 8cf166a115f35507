set root $::env(PROJECT_ROOT)
set corner $::env(VIEW_CORNER)
source $root/flow/common/platform.tcl
source $root/flow/isabela_dsr/config.tcl

# one corner a session, since a session with both gives every view the slow clock-to-output
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach macro $lane_macros {
  read_liberty -corner $corner $sram_dir/lib/${macro}_$macro_corner($corner).lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach macro $lane_macros { read_lef $sram_dir/lef/$macro.lef }
read_db $::env(LANE_DB)

# a routed lane has its clock tree, so its port budgets follow the tree
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set ::clock_tree_built $routed

# the lane's own constraints less its port drivers, which would count a driver into every arc
set source [open $root/constraints/dsr_lane/func.sdc]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\y}]
if {[llength $kept] == [llength [split $text \n]]} { error "no set_driving_cell found in the lane's constraints" }
set view_sdc $block_view_dir/dsr_lane_func_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $kept \n]
close $copy
read_sdc $view_sdc

source $root/flow/common/rc.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  set spef $block_view_dir/dsr_lane_$corner.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name dsr_lane_$corner $block_view_dir/dsr_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $block_view_dir/dsr_lane.lef
}
