# spare group, the cells that a later metal change can draw on
set spare_group {
  dfrbp sg13g2_dfrbp_1 2
  mux2 sg13g2_mux2_1 1
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
}
set spare_tie sg13g2_tielo
set tie_fanout 8

set block [ord::get_db_block]
set db [ord::get_db]

# Every placed cell of the routed release is fixed, and all but fillers are kept as they are, so that
# only fillers give way and no repair moves or resizes a cell. The finish stage sets them back to PLACED.
proc freeze_layout {} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { $inst setDoNotTouch 1 }
    incr count
  }
  puts "frozen cells: $count"
}

# free sites, as runs of fillers in each row
proc filler_runs {} {
  global block filler_rows filler_cells
  array unset filler_rows
  array unset filler_cells
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    lappend spans [list $y $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
  }
  foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y0
    set width [expr {[$row getSpacing] * [$row getSiteCount]}]
    lappend rows($y0) [list $x0 [expr {$x0 + $width}] [$row getOrient] [$row getSpacing]]
  }
  foreach span [lsort -integer -index 1 $spans] {
    lassign $span y x1 x2 name
    lappend filler_cells($y) [list $x1 $x2 $name]
  }
  foreach y [array names filler_cells] {
    set runs {}
    foreach cell $filler_cells($y) {
      lassign $cell x1 x2
      if {[llength $runs] > 0 && [lindex $runs end 1] == $x1} {
        lset runs end 1 $x2
      } else {
        lappend runs [list $x1 $x2]
      }
    }
    set found 0
    foreach segment $rows($y) {
      lassign $segment x0 x_end orient spacing
      foreach run $runs {
        lassign $run a b
        if {$a >= $x0 && $b <= $x_end} { lappend filler_rows($y) [list $a $b $orient $spacing]; set found 1 }
      }
    }
    if {!$found} { error "fillers at y $y lie in no row" }
  }
  puts "filler rows: [array size filler_rows], fillers: [llength $spans]"
}

# The cell goes on the filler run whose nearest legal spot lies closest to the target. The fillers that
# it covers are removed, and what they leave beside it stays free for the next cell.
proc place_on_fillers {name master_name x y} {
  global block db filler_rows filler_cells removed_fillers
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "cell $name exists already" }
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  set best_distance inf
  foreach row_y [lsort -integer [array names filler_rows]] {
    set dy [expr {double($row_y + $height / 2 - $y)}]
    if {$dy * $dy >= $best_distance} continue
    set index 0
    foreach run $filler_rows($row_y) {
      lassign $run a b orient spacing
      if {$b - $a >= $width} {
        set left [expr {$x - $width / 2}]
        set left [expr {$a + (($left - $a) / $spacing) * $spacing}]
        set left [expr {min(max($left, $a), $b - $width)}]
        set dx [expr {double($left + $width / 2 - $x)}]
        set distance [expr {$dx * $dx + $dy * $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $row_y $index $left $orient]
        }
      }
      incr index
    }
  }
  if {$best eq {}} { error "no free sites for $name" }
  lassign $best row_y index left orient
  set right [expr {$left + $width}]

  set kept {}
  foreach cell $filler_cells($row_y) {
    lassign $cell x1 x2 filler
    if {$x2 > $left && $x1 < $right} {
      odb::dbInst_destroy [$block findInst $filler]
      lappend removed_fillers $filler
    } else {
      lappend kept $cell
    }
  }
  set filler_cells($row_y) $kept
  lassign [lindex $filler_rows($row_y) $index] a b orient spacing
  set parts {}
  if {$left > $a} { lappend parts [list $a $left $orient $spacing] }
  if {$b > $right} { lappend parts [list $right $b $orient $spacing] }
  set filler_rows($row_y) [lreplace $filler_rows($row_y) $index $index {*}$parts]

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  return $inst
}

# centre of the release's cells whose names start with any of the prefixes, in database units
proc cells_centre {prefixes} {
  global block
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} { error "no cells start with $prefixes" }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc pins_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# One group near the point. Every input is tied low, clock and reset too: a spare flop then stays in
# reset with a known output, never joins a clock tree or a scan chain, and no tie-high cell is needed.
# The tie cells are shared out by position so that none drives more than the library's fanout.
proc add_spare_group {unit group x y} {
  global block spare_group spare_tie tie_fanout
  set prefix spare_${unit}_$group
  set cells {}
  foreach {kind master count} $spare_group {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [place_on_fillers ${prefix}_${kind}_$i $master $x $y]
    }
  }

  set loads {}
  foreach inst $cells { lappend loads {*}[input_pins $inst] }
  set ties [expr {([llength $loads] + $tie_fanout - 1) / $tie_fanout}]
  set share [expr {([llength $loads] + $ties - 1) / $ties}]
  set ordered {}
  foreach iterm $loads {
    lappend ordered [list [lindex [pins_centre [list $iterm]] 0] $iterm]
  }
  set loads {}
  foreach item [lsort -integer -index 0 $ordered] { lappend loads [lindex $item 1] }

  for {set k 0} {$k < $ties} {incr k} {
    set pins [lrange $loads [expr {$k * $share}] [expr {($k + 1) * $share - 1}]]
    lassign [pins_centre $pins] tie_x tie_y
    set tie [place_on_fillers ${prefix}_tielo_$k $spare_tie $tie_x $tie_y]
    set net [odb::dbNet_create $block ${prefix}_low_$k]
    [$tie findITerm L_LO] connect $net
    foreach iterm $pins { $iterm connect $net }
    $net setDoNotTouch 1
    lappend cells $tie
  }
  foreach inst $cells { $inst setDoNotTouch 1 }
  puts "spare group $prefix: [llength $cells] cells near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  return $cells
}
