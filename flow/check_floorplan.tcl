set root $::env(PROJECT_ROOT)
set design $::env(DESIGN)
set stage $::env(CHECK_STAGE)
source $root/flow/common/platform.tcl
source $root/flow/$design/config.tcl
source $root/flow/$design/targets.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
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

proc um {value} {
  global dbu
  format %.2f [expr {$value / double($dbu)}]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$w <= 0 || $h <= 0} { return 0 }
  expr {double($w) * $h}
}

proc box {b} { list [$b xMin] [$b yMin] [$b xMax] [$b yMax] }

proc grow {b x y} {
  lassign $b x1 y1 x2 y2
  list [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
}

proc is_buffer {master} { regexp {^sg13g2_(buf|dlygate)} [$master getName] }

# outline
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set width [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]
set aspect [expr {double($width) / $height}]
result outline:aspect [expr {abs($aspect - $target_aspect_ratio) <= 0.01 * $target_aspect_ratio}] \
  "die [um $width] x [um $height] um, [format %.3f $aspect]:1 against $target_aspect_ratio:1"

# banks
set banks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $macros} {
    lappend banks $inst
  } elseif {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}
result banks:count [expr {[llength $banks] == $bank_count}] "[llength $banks] of $bank_count"

set rows [lsort -integer -unique [lmap inst $banks { [$inst getBBox] yMin }]]
set columns [lsort -integer -unique [lmap inst $banks { [$inst getBBox] xMin }]]
result banks:grid [expr {[llength $rows] == 2 && [llength $columns] == 2}] \
  "[llength $columns] columns, [llength $rows] rows"

set turned {}
set away {}
foreach inst $banks {
  lassign [box [$inst getBBox]] x1 y1 x2 y2
  set upper [expr {$y1 == [lindex $rows end] && [llength $rows] > 1}]
  set want [expr {$upper ? "R0" : "MX"}]
  if {[$inst getOrient] ne $want} { lappend turned "[$inst getName] is [$inst getOrient], wants $want" }
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    incr sum [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr count
  }
  set pin_y [expr {$count ? $sum / $count : $y1}]
  set near_low [expr {abs($pin_y - $y1) < abs($pin_y - $y2)}]
  if {$near_low != $upper} { lappend away [$inst getName] }
}
result banks:orientation [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? [join $turned {; }] : "upper row R0, lower row MX"}]
result banks:pin_edges [expr {[llength $away] == 0}] \
  [expr {[llength $away] ? "pins away from the band on [join $away {, }]" : "every pin edge faces the band"}]

set channel_x1 0
set channel_x2 0
if {[llength $banks] == $bank_count && [llength $columns] == 2} {
  set lower [lsort -integer -index 0 [lmap inst $banks {
    if {[[$inst getBBox] yMin] != [lindex $rows 0]} continue
    box [$inst getBBox]
  }]]
  set channel_x1 [lindex $lower 0 2]
  set channel_x2 [lindex $lower end 0]
}
set keepout_x [expr {round($bank_keepout_side * $dbu)}]
set keepout_y [expr {round($bank_keepout_pin_edge * $dbu)}]
result banks:channel [expr {$channel_x2 - $channel_x1 > 2 * $keepout_x}] \
  "[um [expr {$channel_x2 - $channel_x1}]] um between the columns"

# keep-outs
set intruders {}
foreach inst [expr {$stage eq "placed" ? $cells : {}}] {
  set cell_box [box [$inst getBBox]]
  foreach bank $banks {
    if {[overlap $cell_box [grow [box [$bank getBBox]] $keepout_x $keepout_y]] > 0} { lappend intruders [$inst getName] }
  }
}
if {$stage eq "placed"} {
  result keepout:cells [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within [format %.1f $bank_keepout_pin_edge] um of a pin edge or [format %.1f $bank_keepout_side] um of a side[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"
}
set covered 0
foreach row [$block getRows] {
  foreach bank $banks {
    if {[overlap [box [$row getBBox]] [grow [box [$bank getBBox]] [expr {$keepout_x - 1}] [expr {$keepout_y - 1}]]] > 0} { incr covered }
  }
}
result keepout:rows [expr {$covered == 0}] "$covered rows reach into a keep-out"

# room for hold buffers along the pin edges
if {$stage eq "placed"} {
  set strip [expr {round($hold_strip_height * $dbu)}]
  set worst 0.0
  foreach bank $banks {
    lassign [box [$bank getBBox]] x1 y1 x2 y2
    if {$y1 == [lindex $rows end]} {
      set area [list $x1 [expr {$y1 - $keepout_y - $strip}] $x2 [expr {$y1 - $keepout_y}]]
    } else {
      set area [list $x1 [expr {$y2 + $keepout_y}] $x2 [expr {$y2 + $keepout_y + $strip}]]
    }
    set used 0.0
    foreach inst $cells { set used [expr {$used + [overlap [box [$inst getBBox]] $area]}] }
    set worst [expr {max($worst, $used / [overlap $area $area])}]
  }
  result keepout:hold_room [expr {$worst <= $hold_strip_max_density}] \
    "densest pin-edge strip [format %.0f [expr {100 * $worst}]]% filled, at most [format %.0f [expr {100 * $hold_strip_max_density}]]%"
}

# utilization over the core less the banks
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set bank_area 0.0
foreach bank $banks { set bank_area [expr {$bank_area + [overlap [box [$bank getBBox]] $core]}] }
set utilization [expr {$cell_area / ([overlap $core $core] - $bank_area)}]
set text "[format %.1f [expr {100 * $utilization}]]% of [format %.0f [expr {([overlap $core $core] - $bank_area) / $dbu / $dbu}]] um2"
if {$stage eq "floorplan"} {
  result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    "$text, target [format %.0f [expr {100 * $target_utilization}]]% within [format %.0f [expr {100 * $utilization_tolerance}]] points"
} else {
  puts "NOTE utilization: $text after placement and repair"
}

# pins
set misplaced {}
set wrong_layer {}
set supply_wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {!$supply} { incr signal_pins }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      lassign [box $shape] x1 y1 x2 y2
      if {$supply} {
        if {$layer ni $supply_pin_layers} { lappend supply_wrong "[$bterm getName] on $layer" }
        continue
      }
      if {$layer ni $signal_pin_layers} { lappend wrong_layer "[$bterm getName] on $layer" }
      if {$y1 != $die_y1 || $x1 < $channel_x1 || $x2 > $channel_x2} {
        lappend misplaced [$bterm getName]
      }
    }
  }
}
result pins:edge [expr {[llength $misplaced] == 0}] \
  "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins on the $pin_edge edge within the channel[expr {[llength $misplaced] ? ", not [lrange $misplaced 0 4]" : ""}]"
result pins:layers [expr {[llength $wrong_layer] == 0}] \
  "signal pins on [join $signal_pin_layers { and }][expr {[llength $wrong_layer] ? ", not [lrange $wrong_layer 0 4]" : ""}]"
result pins:supply [expr {[llength $supply_wrong] == 0}] \
  "supply pins on [join $supply_pin_layers { and }][expr {[llength $supply_wrong] ? ", not [lrange $supply_wrong 0 4]" : ""}]"

# layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set too_high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} { set layer [[$shape getBlockVia] getTopLayer] }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend too_high "[$net getName] on [$layer getName]" }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach layer [lsort -unique [lmap shape [$wire getShapes] { [[$shape getTechLayer] getName] }]] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $signal_level} { lappend too_high "[$net getName] on $layer" }
    }
  }
}
result layers [expr {[llength $too_high] == 0}] \
  "supplies up to $top_layer, signals up to $top_signal_layer[expr {[llength $too_high] ? ", not [lrange $too_high 0 4]" : ""}]"

# scan flops and their test enables
set flops {}
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  } else {
    lappend flops $inst
  }
}
result scan:all_flops [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flops, [llength $plain] plain[expr {[llength $plain] ? ", such as [lindex $plain 0]" : ""}]"

proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer [$inst getMaster]]} { return [$inst getName] }
      foreach input [$inst getITerms] { if {[$input isInputSignal]} { set next [$input getNet] } }
    }
    set net $next
  }
  return ""
}
set enables 0
foreach inst $flops {
  if {[source_of [[$inst findITerm SCE] getNet]] eq $scan_enable_port} { incr enables }
}
result scan:enable [expr {$enables == [llength $flops]}] "$enables of [llength $flops] test enables from $scan_enable_port"

# chains, traced from each scan input through buffers
proc next_in_chain {net out_port} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} { lappend found [list port $out_port] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer [$inst getMaster]]} {
        foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend pending [$output getNet] } }
      }
    }
  }
  return $found
}

if {$stage eq "placed"} {
  set on_chain {}
  set chain_ok 1
  set lengths {}
  foreach chain $scan_chains {
    lassign $chain in_port out_port
    set bterm [$block findBTerm $in_port]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set end ""
    set last ""
    while {1} {
      set next [next_in_chain $net $out_port]
      set flop_steps [lsearch -all -inline -index 0 $next flop]
      set port_steps [lsearch -all -inline -index 0 $next port]
      if {[llength $flop_steps] == 1 && [llength $port_steps] == 0} {
        set inst [lindex $flop_steps 0 1]
        if {[dict exists $on_chain [$inst getName]]} { set end "a loop at [$inst getName]"; break }
        dict set on_chain [$inst getName] 1
        incr length
        set last [$inst getName]
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {[llength $flop_steps] == 0 && [llength $port_steps] == 1} {
        set end [lindex $port_steps 0 1]
      } else {
        set end "a fork or a dead end after [expr {$last eq "" ? $in_port : $last}]"
      }
      break
    }
    set barred 0
    foreach pattern $scan_never_last { if {$last ne "" && [string match $pattern $last]} { set barred 1 } }
    set ok [expr {$end eq $out_port && $length > 0 && $length <= $scan_chain_limit && !$barred}]
    if {!$ok} { set chain_ok 0 }
    lappend lengths "$in_port to $end: $length[expr {$barred ? " ending on $last" : ""}]"
  }
  result scan:chains $chain_ok "[join $lengths {; }], at most $scan_chain_limit each"
  set unchained [expr {[llength $flops] - [dict size $on_chain]}]
  result scan:coverage [expr {$unchained == 0}] "[dict size $on_chain] of [llength $flops] scan flops on a chain"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
