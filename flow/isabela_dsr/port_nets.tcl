set root $::env(PROJECT_ROOT)
source $root/flow/common/platform.tcl
source $root/flow/isabela_dsr/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
foreach block $blocks { read_lef $block_view_dir/$block.lef }
read_def $::env(PORT_NETS_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set port_pattern $::env(PORT_NETS_PATTERN)
set out [open $::env(PORT_NETS_DATA) w]
set faults 0

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc record {kind fields} {
  set line $kind
  foreach {key value} $fields { append line "\t$key=$value" }
  puts $::out $line
}

# Each wire is decoded into its segments {layer x1 y1 x2 y2}. A via keeps the point and
# changes the layer, and patches (RECT) are no wire length.
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $segments }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set layer {}
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $starts} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op in $points} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {} && $point ne $previous} {
        lappend segments [list $layer {*}$previous {*}$point]
      }
      set previous $point
    } elseif {$op in $vias} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $segments
}

proc layer_lengths {segments} {
  set lengths [dict create]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $lengths
}

# pins at the centres of their shapes
proc net_pins {net} {
  set pins {}
  foreach term [concat [$net getBTerms] [$net getITerms]] {
    set box [$term getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $pins
}

proc measure {port role net} {
  global faults
  set pins [net_pins $net]
  set xs {}
  set ys {}
  foreach pin $pins {
    lappend xs [lindex $pin 0]
    lappend ys [lindex $pin 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set manhattan [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set lengths [layer_lengths [wire_segments $net]]
  set routed 0
  foreach layer [dict keys $lengths] { incr routed [dict get $lengths $layer] }
  set fields [list port $port role $role net [$net getName] pins [llength $pins] manhattan [um $manhattan] routed [um $routed]]
  foreach layer [lsort [dict keys $lengths]] { lappend fields $layer [um [dict get $lengths $layer]] }
  record net $fields
  if {$routed == 0 && [llength $pins] > 1} {
    puts "port_nets: net [$net getName] of port $port has [llength $pins] pins and no routed wire"
    incr faults
  }
}

# the south lanes and the channel between them
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} { lappend lanes [list [$inst getName] [[$inst getBBox] yMin] [$inst getBBox]] }
}
if {[llength $lanes] != 4} {
  puts "port_nets: [llength $lanes] lanes found where 4 were expected"
  exit 1
}
set south [lrange [lsort -integer -index 1 $lanes] 0 1]
lassign [lsort -command {apply {{a b} {expr {[[lindex $a 2] xMin] - [[lindex $b 2] xMin]}}}} $south] west east
set west_box [lindex $west 2]
set east_box [lindex $east 2]
set x_lo [$west_box xMax]
set x_hi [$east_box xMin]
set y_lo [expr {max([$west_box yMin], [$east_box yMin])}]
set y_hi [expr {min([$west_box yMax], [$east_box yMax])}]
set height [expr {$y_hi - $y_lo}]
if {$x_hi <= $x_lo || $height <= 0} {
  puts "port_nets: the south lanes [lindex $west 0] and [lindex $east 0] leave no channel"
  exit 1
}
record channel [list west [lindex $west 0] east [lindex $east 0] x_lo [um $x_lo] x_hi [um $x_hi] y_lo [um $y_lo] y_hi [um $y_hi] \
  width [um [expr {$x_hi - $x_lo}]] height [um $height]]

# cells placed in the channel by unit, fill and taps left out
set placed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP BLOCK}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= $x_lo || $x >= $x_hi || $y <= $y_lo || $y >= $y_hi} continue
  set name [$inst getName]
  dict incr placed [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
}
set fields {}
dict for {unit count} $placed { lappend fields $unit $count }
record cells $fields

# supply shapes by layer, vias by the boxes of their own layers
set supply [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set origin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set origin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach part [$via getBoxes] {
          dict lappend supply [[$part getTechLayer] getName] [list [expr {$origin_x + [$part xMin]}] [expr {$origin_y + [$part yMin]}] \
            [expr {$origin_x + [$part xMax]}] [expr {$origin_y + [$part yMax]}]]
        }
      } else {
        dict lappend supply [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Tracks along the channel. A track counts where a wire of the layer's width keeps the layer's
# spacing from both lane outlines, since the lanes' abstracts obstruct Metal1 to TopMetal1 in full.
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
  lappend routing_layers $layer
}
foreach layer $routing_layers {
  set name [$layer getName]
  set direction [string tolower [$layer getDirection]]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    puts "port_nets: no tracks on $name"
    incr faults
    continue
  }
  set width [$layer getWidth]
  set spacing [$layer getSpacing]
  set reach [expr {$width / 2 + $spacing}]
  if {$direction eq "horizontal"} {
    set across 0
    foreach y [$grid getGridY] { if {$y > $y_lo && $y < $y_hi} { incr across } }
    record layer [list name $name direction $direction pitch [um [$layer getPitchY]] width [um $width] spacing [um $spacing] across $across]
    continue
  }
  set tracks 0
  set usable 0
  set clear 0
  set free 0
  set blocked_total 0
  set shapes [expr {[dict exists $supply $name] ? [dict get $supply $name] : {}}]
  foreach x [$grid getGridX] {
    if {$x <= $x_lo || $x >= $x_hi} continue
    incr tracks
    if {$x - $reach < $x_lo || $x + $reach > $x_hi} continue
    incr usable
    set spans {}
    foreach shape $shapes {
      lassign $shape sx1 sy1 sx2 sy2
      if {$sx2 <= $x - $reach || $sx1 >= $x + $reach} continue
      set low [expr {max($sy1 - $reach, $y_lo)}]
      set high [expr {min($sy2 + $reach, $y_hi)}]
      if {$high > $low} { lappend spans [list $low $high] }
    }
    set blocked 0
    set reached $y_lo
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$high <= $reached} continue
      incr blocked [expr {$high - max($low, $reached)}]
      set reached $high
    }
    if {$blocked == 0} { incr clear }
    incr blocked_total $blocked
    incr free [expr {$height - $blocked}]
  }
  record layer [list name $name direction $direction pitch [um [$layer getPitchX]] width [um $width] spacing [um $spacing] \
    tracks $tracks usable $usable clear $clear supply_um [um $blocked_total] free_um [um $free] \
    free_tracks [format %.1f [expr {$free / double($height)}]]]
}

# the port nets, and the nets beyond their port buffers
set port_nets {}
set ports 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![string match $port_pattern [$bterm getName]]} continue
  incr ports
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    puts "port_nets: port $port has no net"
    incr faults
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  # a port buffer is the one cell on the port net, with one signal input and one signal output
  set iterms [$net getITerms]
  set buffer {}
  set inner {}
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
      if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
      set other [expr {$direction eq "input" ? [[lindex $outputs 0] getNet] : [[lindex $inputs 0] getNet]}]
      if {$other ne "NULL"} {
        set buffer $inst
        set inner $other
      }
    }
  }
  record port [list port $port direction $direction net [$net getName] buffer [expr {$buffer eq {} ? "-" : [$buffer getName]}] \
    cell [expr {$buffer eq {} ? "-" : [[$buffer getMaster] getName]}] \
    inner [expr {$inner eq {} ? "-" : [$inner getName]}]]
  measure $port port $net
  lappend port_nets [$net getName]
  if {$inner ne {}} {
    measure $port inner $inner
    lappend port_nets [$inner getName]
  }
}
record ports [list pattern $port_pattern count $ports]

# Demand at cuts across the channel: the wires along the channel that cross each cut, by layer.
# The totals of the whole layout are kept to compare with the router's own.
set cuts {}
for {set step 1} {$step < 10} {incr step} { lappend cuts [expr {$y_lo + $height * $step / 10}] }
set totals [dict create]
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set segments [wire_segments $net]
  dict for {layer length} [layer_lengths $segments] { dict incr totals $layer $length }
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    if {$x1 != $x2 || $x1 <= $x_lo || $x1 >= $x_hi} continue
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    foreach cut $cuts {
      if {$low < $cut && $high > $cut} { dict lappend crossing $cut [list $layer [$net getName]] }
    }
  }
}
foreach cut $cuts {
  set wires [expr {[dict exists $crossing $cut] ? [dict get $crossing $cut] : {}}]
  set by_layer [dict create]
  set nets {}
  foreach wire $wires {
    dict incr by_layer [lindex $wire 0]
    lappend nets [lindex $wire 1]
  }
  set nets [lsort -unique $nets]
  set own 0
  foreach name $nets { if {$name in $port_nets} { incr own } }
  set fields [list y [um $cut] wires [llength $wires] nets [llength $nets] port_nets $own]
  foreach layer [lsort [dict keys $by_layer]] { lappend fields $layer [dict get $by_layer $layer] }
  record cut $fields
}
set fields {}
foreach layer [lsort [dict keys $totals]] { lappend fields $layer [um [dict get $totals $layer]] }
record totals $fields

# the other nets across any cut, counted once under each unit of the design that they join
set crossing_nets [lsort -unique [concat {*}[lmap wires [dict values $crossing] { lmap wire $wires { lindex $wire 1 } }]]]
set joins [dict create]
foreach name $crossing_nets {
  if {$name in $port_nets} continue
  set units {}
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [[$iterm getInst] getName]
    if {[string first . $inst] > 0} { lappend units [lindex [split $inst .] 0] }
  }
  if {$units eq {}} { set units top }
  foreach unit [lsort -unique $units] { dict incr joins $unit }
}
set own 0
foreach name $crossing_nets { if {$name in $port_nets} { incr own } }
set fields [list nets [llength $crossing_nets] port_nets $own]
dict for {unit count} $joins { lappend fields $unit $count }
record joins $fields

close $out
if {$faults > 0} {
  puts "port_nets: $faults faults"
  exit 1
}
puts "port_nets: $ports ports written to $::env(PORT_NETS_DATA)"
