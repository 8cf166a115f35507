set root $::env(PROJECT_ROOT)
source $root/flow/common/platform.tcl
source $root/flow/isabela_dsr/config.tcl

# floorplan targets of the specification
set target_aspect 1.3
set aspect_tolerance 0.01
set channel_limit 25.0
set port_edges {cam_* west vox_* east reg_* south}
set lowest_layer Metal1
set highest_layer TopMetal2

set passed 0
set failed 0

proc result {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

proc box {b} { list [$b xMin] [$b yMin] [$b xMax] [$b yMax] }

proc first {items} { expr {[llength $items] ? ", not [join [lrange $items 0 4] {, }]" : ""} }

proc compare {edge a b} { expr {[[$a getBBox] $edge] - [[$b getBBox] $edge]} }

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
foreach name $blocks { read_lef $block_view_dir/$name.lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
lassign [box [$block getDieArea]] die_x1 die_y1 die_x2 die_y2

if {$::env(CHECK_PART) eq "slew"} {
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
  read_liberty $cell_lib($corner)
  foreach macro $macros { read_liberty $sram_dir/lib/${macro}_$macro_corner($corner).lib }
  foreach name $blocks { read_liberty $block_view_dir/${name}_$corner.lib }

  # the limits on clock paths, recorded as the constraints set them
  set limits {}
  rename set_max_transition check_set_max_transition
  proc set_max_transition {args} {
    if {"-clock_path" in $args} { lappend ::limits $args }
    uplevel 1 [list check_set_max_transition {*}$args]
  }
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  if {![llength $limits]} {
    puts "NOTE clock:slew $mode: $::env(CHECK_SDC) sets no set_max_transition -clock_path, so no clock slew is required"
    finish
  }

  set spef $::env(CHECK_PARASITICS)
  if {[file isdirectory $spef]} {
    regsub {^.*_stdcell_(.*)\.lib$} [file tail $cell_lib($corner)] {\1} name
    set spef $spef/$name.spef
  }
  read_spef $spef
  puts "NOTE parasitics: $spef"

  foreach limit $limits {
    set value ""
    set clocks {}
    set edges {rise fall}
    foreach word $limit {
      switch -- $word {
        -clock_path - -data_path {}
        -rise { set edges rise }
        -fall { set edges fall }
        default {
          if {[string is double -strict $word]} { set value $word } else { lappend clocks {*}$word }
        }
      }
    }
    set names [lmap clock $clocks { get_name $clock }]
    if {$value eq "" || ![llength $names]} {
      result "clock:slew $mode $corner" 0 "no limit or no clock read from set_max_transition $limit"
      continue
    }
    set worst 0.0
    set where ""
    set over 0
    set count 0
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
      set limited 0
      foreach clock [get_property $pin clocks] {
        if {[get_name $clock] in $names} { set limited 1 }
      }
      if {!$limited} continue
      incr count
      foreach edge $edges {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $value} { incr over }
        if {$slew > $worst} {
          set worst $slew
          set where [get_full_name $pin]
        }
      }
    }
    result "clock:slew $mode $corner [join $names]" [expr {$count > 0 && $over == 0}] \
      "worst [format %.3f $worst] ns at $where against [format %.3f $value] ns, $over transitions over it at $count clock pins"
  }
  finish
}

# outline
set width [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]
set aspect [expr {double($width) / $height}]
result outline:aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
  "die [um $width] x [um $height] um, [format %.4f $aspect]:1 against $target_aspect:1 within [expr {100 * $aspect_tolerance}]%"

# lanes and fifos by their cells
set lanes {}
set fifos {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $blocks} { lappend lanes $inst }
  if {$master in $macros} { lappend fifos $inst }
}
result lanes:count [expr {[llength $lanes] == 4}] "[llength $lanes] of 4"

# two rows with the spine between them, north upright and south mirrored
set spine_low 0
set spine_high 0
set rows {}
if {[llength $lanes] == 4} {
  set ordered [lsort -command {compare yMin} $lanes]
  set rows [list south [lrange $ordered 0 1] north [lrange $ordered 2 3]]
  lassign [lmap inst $ordered { [$inst getBBox] yMin }] south_a south_b north_a north_b
  set spine_low [tcl::mathfunc::max {*}[lmap inst [lrange $ordered 0 1] { [$inst getBBox] yMax }]]
  set spine_high $north_a
  result lanes:rows [expr {$south_a == $south_b && $north_a == $north_b && $spine_high > $spine_low}] \
    "south lanes at y [um $south_a] and [um $south_b], north lanes at [um $north_a] and [um $north_b], spine [um [expr {$spine_high - $spine_low}]] um"
} else {
  result lanes:rows 0 "needs four lanes"
}

set turned {}
set gaps {}
set channel_ok [expr {[llength $rows] > 0}]
foreach {row insts} $rows {
  set want [expr {$row eq "north" ? "R0" : "MX"}]
  foreach inst $insts {
    if {[$inst getOrient] ne $want} { lappend turned "[$inst getName] $row [$inst getOrient]" }
  }
  lassign [lsort -command {compare xMin} $insts] west east
  set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  if {$gap <= 0 || $gap > round($channel_limit * $dbu)} { set channel_ok 0 }
  lappend gaps "$row [um $gap] um"
}
result lanes:orientation [expr {[llength $rows] && ![llength $turned]}] \
  "north lanes R0, south lanes MX[first $turned]"
result lanes:channel $channel_ok "[join $gaps {, }] between the lanes of each row, at most [format %.2f $channel_limit] um"

# ports on their edges
foreach {pattern edge} $port_edges {
  set count 0
  set away {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    set shapes 0
    set on_edge 0
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lassign [box $shape] x1 y1 x2 y2
        incr shapes
        switch $edge {
          west { incr on_edge [expr {$x1 == $die_x1}] }
          east { incr on_edge [expr {$x2 == $die_x2}] }
          south { incr on_edge [expr {$y1 == $die_y1}] }
        }
      }
    }
    if {!$shapes || $on_edge != $shapes} { lappend away [$bterm getName] }
  }
  result "pins:$edge" [expr {$count > 0 && ![llength $away]}] \
    "[expr {$count - [llength $away]}] of $count $pattern ports on the $edge edge[first $away]"
}

# fifos in two stacks in the spine
result fifos:count [expr {[llength $fifos] == 4}] "[llength $fifos] of 4"
set stacks {}
foreach inst [lsort -command {compare xMin} $fifos] {
  set x [[$inst getBBox] xMin]
  if {[llength $stacks] && [lindex $stacks end 0] == $x} {
    lset stacks end 1 [concat [lindex $stacks end 1] [list $inst]]
  } else {
    lappend stacks [list $x [list $inst]]
  }
}
set stack_text {}
set stacked [expr {[llength $stacks] == 2 && [llength $fifos] == 4}]
foreach stack $stacks {
  lassign $stack x insts
  set boxes [lsort -index 1 -integer [lmap inst $insts { box [$inst getBBox] }]]
  if {[llength $insts] != 2 || [lindex $boxes 0 3] > [lindex $boxes 1 1]} { set stacked 0 }
  foreach b $boxes {
    if {[lindex $b 1] < $spine_low || [lindex $b 3] > $spine_high} { set stacked 0 }
  }
  lappend stack_text "[llength $insts] at x [um $x]"
}
result fifos:stacks $stacked "[join $stack_text {, }], two stacks of two inside the spine wanted"

# the lanes' pin windows, as the span of their signal pins
set closest ""
set blocking {}
foreach lane $lanes {
  set low ""
  set high ""
  foreach iterm [$lane getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set b [$iterm getBBox]
    if {$low eq "" || [$b xMin] < $low} { set low [$b xMin] }
    if {$high eq "" || [$b xMax] > $high} { set high [$b xMax] }
  }
  foreach inst $fifos {
    set b [$inst getBBox]
    set gap [expr {max([$b xMin] - $high, $low - [$b xMax])}]
    if {$gap <= 0} { lappend blocking "[$inst getName] in front of [$lane getName]" }
    if {$closest eq "" || $gap < $closest} { set closest $gap }
  }
}
result fifos:windows [expr {[llength $fifos] && [llength $lanes] && ![llength $blocking]}] \
  "least clearance in x between a fifo and a pin window [expr {$closest eq "" ? "unknown" : "[um $closest] um"}][first $blocking]"

# routing layers
set allowed {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getName] eq $lowest_layer} { set inside 1 }
  if {$inside} { lappend allowed [$layer getName] }
  if {[$layer getName] eq $highest_layer} { set inside 0 }
}
set used {}
proc use {layers} { foreach layer $layers { dict set ::used [$layer getName] 1 } }
proc via_layers {via} { list [$via getBottomLayer] [$via getTopLayer] }
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        use [$shape getTechLayer]
      } elseif {[$shape getTechVia] ne "NULL"} {
        use [via_layers [$shape getTechVia]]
      } else {
        use [via_layers [$shape getBlockVia]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      use [$decoder getLayer]
    } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
      use [via_layers [$decoder getTechVia]]
    } elseif {$step == $odb::dbWireDecoder_VIA} {
      use [via_layers [$decoder getVia]]
    }
  }
}
set outside [lmap name [dict keys $used] { expr {$name in $allowed ? [continue] : $name} }]
result layers [expr {[dict size $used] > 0 && ![llength $outside]}] \
  "wires on [join [lmap name $allowed { expr {[dict exists $used $name] ? $name : [continue]} }] {, }], $lowest_layer to $highest_layer allowed[first $outside]"

finish
