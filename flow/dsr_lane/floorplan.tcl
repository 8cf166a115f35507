source $::env(PROJECT_ROOT)/flow/common/open.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
read_verilog $build/synth.v
link_design $design

# synthesis buffers out
remove_buffers

# outline
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_urx [expr {$core_margin_x + $core_width}]
set core_ury [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_urx $core_ury]
source $root/flow/common/tracks.tcl
source $root/flow/common/timing.tcl

# banks, the lower row mirrored
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macros} { lappend banks [list [$inst getName] $inst] }
}
set banks [lmap pair [lsort -index 0 $banks] { lindex $pair 1 }]
if {[llength $banks] != 4} { error "expected four banks, found [llength $banks]" }

set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set grid $site_width
set left_x $core_margin_x
set right_x [expr {floor(($core_urx - $bank_width) / $grid) * $grid}]
set lower_y $core_margin_y
set upper_y [expr {$core_ury - $bank_height}]

set slots [list \
  [list $left_x $upper_y R0] [list $right_x $upper_y R0] \
  [list $left_x $lower_y MX] [list $right_x $lower_y MX]]
foreach inst $banks slot $slots {
  lassign $slot x y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $bank_halo_side -halo_width_y $bank_halo_pin_edge

# ties
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 1.0 [join $tie /]
}

# room for hold buffers along each pin edge, blocked until placement and repair are done
set band_low [expr {$lower_y + $bank_height + $bank_halo_pin_edge}]
set band_high [expr {$upper_y - $bank_halo_pin_edge}]
foreach inst $banks {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {round($band_low * $dbu)}]
    set y2 [expr {round(($band_low + $hold_strip) * $dbu)}]
  } else {
    set y1 [expr {round(($band_high - $hold_strip) * $dbu)}]
    set y2 [expr {round($band_high * $dbu)}]
  }
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# pins, west to east by interface
set window_low [expr {$left_x + $bank_width + $pin_edge_margin}]
set window_high [expr {$right_x - $pin_edge_margin}]
set ports {}
foreach group $pin_groups {
  foreach pattern $group {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    foreach name $found { if {$name ni $ports} { lappend ports $name } }
  }
}
foreach name [lmap port [concat [all_inputs] [all_outputs]] { get_name $port }] {
  if {$name ni $ports} { error "port $name is in no pin group" }
}

set step [expr {($window_high - $window_low) / [llength $ports]}]
if {2 * $step < $grid} { error "pin window of [format %.1f [expr {$window_high - $window_low}]] um is too short for [llength $ports] pins" }
set index 0
foreach name $ports {
  set x [expr {round(($window_low + ($index + 0.5) * $step) / $grid) * $grid}]
  set layer [lindex $pin_layer_vertical [expr {$index % 2}]]
  place_pin -pin_name $name -layer $layer -location [list $x 0.5] -pin_size {0.2 1.0}
  incr index
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
