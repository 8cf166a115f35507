set scan_never_last {*meta*}

proc scan_flop_masters {} {
  global scan_flop_map
  return [lmap {plain scan} $scan_flop_map { set scan }]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# scan twins under the same names
proc swap_scan_flops {block enable_port} {
  global scan_flop_map
  set db [ord::get_db]
  set enable [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $plain]} continue
    set master [$db findMaster [dict get $scan_flop_map $plain]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $pins { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setOrient $orient
      $flop setLocation $x $y
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# drivers that a chain end leaves dead
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|tiehi|tielo)} $master]} return
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# equal chains split by x, each ordered in strips
proc stitch_scan_chains {block chains limit strip_height} {
  global scan_never_last
  set dbu [$block getDefUnits]
  set strip [expr {round($strip_height * $dbu)}]
  set masters [scan_flop_masters]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    lassign [inst_center $inst] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $chains]
  set total [llength $flops]
  if {$total > $count * $limit} {
    puts "Warning: $total scan flops exceed $count chains of $limit"
  }

  set report {}
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $chains $k] in_port out_port
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]

    # strips from the bottom edge up, each run away from the pins and back
    set pin_x [[[$block findBTerm $in_port] getBBox] xMin]
    set strips {}
    foreach flop $members {
      lassign $flop x y inst
      dict lappend strips [expr {$y / $strip}] $flop
    }
    set order {}
    set outward [expr {$pin_x > [lindex $members end 0] ? "decreasing" : "increasing"}]
    foreach row [lsort -integer [dict keys $strips]] {
      lappend order {*}[lmap flop [lsort -integer -$outward -index 0 [dict get $strips $row]] { lindex $flop 2 }]
      set outward [expr {$outward eq "increasing" ? "decreasing" : "increasing"}]
    }

    # a synchronizer's first stage never ends a chain
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
      set name [[lindex $order $i] getName]
      set barred 0
      foreach pattern $scan_never_last { if {[string match $pattern $name]} { set barred 1 } }
      if {!$barred} break
    }
    if {$i < [llength $order] - 1} {
      set tail [lindex $order $i]
      set order [lreplace $order $i $i]
      lappend order $tail
    }

    # stitch
    set previous [port_net $block $in_port]
    set changes 0
    set clock ""
    set length 0
    set last_xy [list $pin_x 0]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [pin_net $block $inst Q]
      set net [[$inst findITerm CLK] getNet]
      if {$clock ne "" && $net ne $clock} { incr changes }
      set clock $net
      lassign [inst_center $inst] x y
      set length [expr {$length + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
      set last_xy [list $x $y]
    }
    set out [$block findBTerm $out_port]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      remove_dead_drivers $old
    }
    $out connect $previous
    lappend report [list $in_port $out_port [llength $order] $changes [expr {$length / double($dbu)}]]
  }
  return $report
}
