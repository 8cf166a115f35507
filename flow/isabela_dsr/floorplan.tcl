source $::env(PROJECT_ROOT)/flow/common/open.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
foreach block $blocks { read_lef $block_view_dir/$block.lef }
read_verilog $build/synth.v
link_design $design

# synthesis buffers out
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { expr {$value / double($::dbu)} }
proc units {value} { expr {round($value * $::dbu)} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }

# outline from the lane as built
set lane_master [$db findMaster [lindex $blocks 0]]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set fifo_master [$db findMaster [lindex $macros 0]]
set fifo_width [microns [$fifo_master getWidth]]
set fifo_height [microns [$fifo_master getHeight]]

set die_width [expr {2 * $edge_margin_x + 2 * $lane_width + $lane_channel}]
set spine [expr {round(($die_width / $aspect_ratio - 2 * $edge_margin_y - 2 * $lane_height) / $row_height) * $row_height}]
set fifo_gap [expr {$spine - 2 * $fifo_height - 2 * $fifo_back_gap}]
if {$fifo_gap < 2 * $fifo_halo_pin_edge + $row_height} {
  error "spine of [format %.2f $spine] um leaves [format %.2f $fifo_gap] um between the fifos' pin edges"
}
set die_height [expr {2 * $edge_margin_y + 2 * $lane_height + $spine}]
set core_urx [expr {$die_width - $edge_margin_x}]
set core_ury [expr {$die_height - $edge_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin_x $edge_margin_y $core_urx $core_ury]
source $root/flow/common/tracks.tcl
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
source $root/flow/common/timing.tcl

set spine_low [expr {$edge_margin_y + $lane_height}]
set spine_high [expr {$spine_low + $spine}]
puts [format "die %.2f x %.2f um (%.4f:1), spine %.2f um, fifo pin gap %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $spine $fifo_gap]

# signal pins of the lane, in lane coordinates
set window_low 1e9
set window_high -1e9
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  set window_low [expr {min($window_low, [microns [$box xMin]])}]
  set window_high [expr {max($window_high, [microns [$box xMax]])}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [units $x] [units $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [units $x] || [$box yMin] != [units $y]} {
    error "[$inst getName] is at [microns [$box xMin]] [microns [$box yMin]], not $x $y"
  }
}

proc find_insts {pattern masters} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $masters && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# lanes, north upright and south mirrored so that every pin edge faces the spine
set lane_x(west) $edge_margin_x
set lane_x(east) [expr {$edge_margin_x + $lane_width + $lane_channel}]
set lane_y(south) $edge_margin_y
set lane_y(north) $spine_high
set lane_orient(south) MX
set lane_orient(north) R0
set lanes [find_insts * $blocks]
if {[llength $lanes] != 4} { error "expected four lanes, found [llength $lanes]" }
foreach {name row column} $lane_slots {
  set inst [find_insts $name $blocks]
  if {[llength $inst] != 1} { error "no single lane named $name" }
  place_fixed $inst $lane_x($column) $lane_y($row) $lane_orient($row)
}

# fifo stacks beside each lane pair's pin window, pin edges facing the spine's centre line
set fifos [find_insts * $macros]
if {[llength $fifos] != 4} { error "expected four fifos, found [llength $fifos]" }
set fifo_y(north) [expr {$spine_high - $fifo_back_gap - $fifo_height}]
set fifo_y(south) [expr {$spine_low + $fifo_back_gap}]
set fifo_orient(north) R0
set fifo_orient(south) MX
foreach {name row column} $fifo_slots {
  set inst [find_insts *$name* $macros]
  if {[llength $inst] != 1} { error "no single fifo named $name" }
  set x [snap [expr {$lane_x($column) + $window_high + $fifo_window_gap}] $site_width]
  if {$x + $fifo_width > $lane_x($column) + $lane_width} {
    error "fifo $name runs past its lanes at x [format %.2f [expr {$x + $fifo_width}]]"
  }
  place_fixed $inst $x $fifo_y($row) $fifo_orient($row)
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pin-edge keep-outs: fifo pins, and the lanes' pin windows
set halo_depth [expr {$fifo_halo_pin_edge - $macro_halo}]
foreach inst $fifos {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {[$box yMax] + [units $macro_halo]}]
    set y2 [expr {$y1 + [units $halo_depth]}]
  } else {
    set y2 [expr {[$box yMin] - [units $macro_halo]}]
    set y1 [expr {$y2 - [units $halo_depth]}]
  }
  odb::dbBlockage_create $block [expr {[$box xMin] - [units $fifo_halo_side]}] $y1 [expr {[$box xMax] + [units $fifo_halo_side]}] $y2
}
foreach inst $lanes {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] + [units [expr {$window_low - $lane_window_keepout}]]}]
  set x2 [expr {[$box xMin] + [units [expr {$window_high + $lane_window_keepout}]]}]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {[$box yMax] + [units $macro_halo]}]
    set y2 [expr {$y1 + [units $lane_window_keepout]}]
  } else {
    set y2 [expr {[$box yMin] - [units $macro_halo]}]
    set y1 [expr {$y2 - [units $lane_window_keepout]}]
  }
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# ties
# REVISION keeps one tie pair a field bit, one cell of each pair open, so that a later change can move
# the bit to the other cell in metal alone. The pairs are kept out of the tie repair.
set revision_ties [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_register_file.u_revision_code/*]
foreach name $revision_ties { [$block findInst $name] setDoNotTouch 1 }
puts "revision tie cells kept: [llength $revision_ties]"
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 1.0 [join $tie /]
}

# pins by edge, each edge in the order of its groups
set ports {}
foreach edge {west east south} {
  set names {}
  foreach group $pin_groups($edge) {
    foreach pattern $group {
      foreach name [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]] {
        if {$name ni $names} { lappend names $name }
      }
    }
  }
  set edge_ports($edge) $names
  lappend ports {*}$names
}
foreach name [lmap port [concat [all_inputs] [all_outputs]] { get_name $port }] {
  if {$name ni $ports} { error "port $name is in no pin group" }
}

set channel_low [expr {$edge_margin_x + $lane_width}]
set channel_high [expr {$channel_low + $lane_channel}]
set span(west) [list [expr {$spine_low + $pin_edge_margin}] [expr {$spine_high - $pin_edge_margin}]]
set span(east) $span(west)
set span(south) [list [expr {$channel_low - $south_pin_overhang}] [expr {$channel_high + $south_pin_overhang}]]
foreach edge {west east south} {
  lassign $span($edge) low high
  set count [llength $edge_ports($edge)]
  set step [expr {($high - $low) / $count}]
  if {$edge eq "south"} {
    set layers $pin_layers_vertical
    set grid $site_width
    set size [list $pin_size_short $pin_size_long]
  } else {
    set layers $pin_layers_horizontal
    set grid $pin_pitch_horizontal
    set size [list $pin_size_long $pin_size_short]
  }
  if {2 * $step < $grid} { error "$edge pin span of [format %.1f [expr {$high - $low}]] um is too short for $count pins" }
  set index 0
  foreach name $edge_ports($edge) {
    set along [snap [expr {$low + ($index + 0.5) * $step}] $grid]
    switch $edge {
      west { set location [list [expr {$pin_size_long / 2}] $along] }
      east { set location [list [expr {$die_width - $pin_size_long / 2}] $along] }
      south { set location [list $along [expr {$pin_size_long / 2}]] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location -pin_size $size
    incr index
  }
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
