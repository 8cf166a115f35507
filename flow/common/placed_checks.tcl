source $::env(PROJECT_ROOT)/flow/common/open.tcl
read_db $::env(CHECK_DB)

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
  format %.3f [expr {$value / double($dbu)}]
}

proc box {b} { list [$b xMin] [$b yMin] [$b xMax] [$b yMax] }

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}
}

proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}
}

# what a command prints, its warnings included, and whether it stopped
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  list $status $error $text
}

# constraints, one mode a file
set modes {}
foreach sdc $::env(CHECK_SDC) { lappend modes [file rootname [file tail $sdc]] $sdc }
if {![llength $modes]} {
  result sdc 0 "no constraint files given"
}

set first 1
foreach {mode sdc} $modes {
  lassign [capture { read_sdc -mode $mode $sdc }] status error text
  if {$status} {
    result sdc:$mode 0 "$sdc stopped: $error"
    continue
  }
  # the first mode takes over the corners' scenes, every later one gets its own
  if {!$first} {
    foreach corner $corners {
      set libraries [list $cell_lib($corner)]
      foreach macro $macros { lappend libraries $sram_dir/lib/${macro}_$macro_corner($corner).lib }
      define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
  }
  set first 0

  # STA-1556 only says that commands without a scene take the mode's first, as intended here
  set unmatched {}
  set other {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [string match {*STA-1556*} $line]} continue
    if {[regexp -nocase {not found} $line]} {
      lappend unmatched [string trim $line]
    } else {
      lappend other [string trim $line]
    }
  }
  foreach line $unmatched { result sdc:$mode 0 "$sdc names something that is not there, $line" }
  foreach line $other { result sdc:$mode 0 "$sdc printed $line" }
  if {![llength $unmatched] && ![llength $other]} {
    result sdc:$mode 1 "$sdc read without a warning, every name matched"
  }
}

# timing gaps in each mode
foreach {mode sdc} $modes {
  if {[catch {set_mode $mode} error]} {
    result timing:$mode 0 "mode not set up: $error"
    continue
  }
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  lassign [capture { check_setup -verbose }] status error text
  if {$status} {
    result timing:$mode 0 "check_setup stopped: $error"
    continue
  }
  set gaps {}
  set heading ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: (.*)\.?$} $line -> heading]} {
      dict set gaps $heading {}
    } elseif {$heading ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
      dict lappend gaps $heading $name
    } else {
      dict set gaps "unread line: [string trim $line]" {}
    }
  }
  dict for {heading names} $gaps {
    set heading [string trimright $heading .]
    result timing:$mode 0 "$heading[expr {[llength $names] ? ", such as [join [lrange $names 0 2] {, }]" : ""}]"
  }
  if {![llength $clocks]} {
    result timing:$mode 0 "no clock defined"
  } elseif {![dict size $gaps]} {
    result timing:$mode 1 "clocked by [join $clocks {, }], no unconstrained endpoint or missing port delay"
  }
}

# macros, with the floorplan's keep-outs where the database holds no halo
set halo_x 0
set halo_y 0
if {[info exists bank_halo_side]} {
  set halo_x [expr {round($bank_halo_side * $dbu)}]
  set halo_y [expr {round($bank_halo_pin_edge * $dbu)}]
} elseif {[info exists macro_halo]} {
  set halo_x [expr {round($macro_halo * $dbu)}]
  set halo_y $halo_x
}

proc halo_box {inst} {
  global halo_x halo_y
  lassign [box [$inst getBBox]] x1 y1 x2 y2
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    return [list [expr {$x1 - [$halo xMin]}] [expr {$y1 - [$halo yMin]}] [expr {$x2 + [$halo xMax]}] [expr {$y2 + [$halo yMax]}]]
  }
  list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]
}

set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
set core [box [$block getCoreArea]]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set findings 0
foreach inst $macro_insts {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set bbox [box [$inst getBBox]]
  lassign [$inst getLocation] x y
  if {$status in {NONE UNPLACED}} {
    result macros:placed 0 "$name is not placed"
    incr findings
    continue
  }
  if {$status ni {FIRM LOCKED}} {
    result macros:fixed 0 "$name is $status, not FIRM or LOCKED"
    incr findings
  }
  if {![inside $bbox $core]} {
    result macros:core 0 "$name at ([um $x], [um $y]) reaches outside the core"
    incr findings
  }
  set off_grid 0
  foreach value [concat [list $x $y] $bbox] { if {$value % $grid} { set off_grid 1 } }
  if {$off_grid} {
    result macros:grid 0 "$name at ([um $x], [um $y]) is off the [um $grid] um manufacturing grid"
    incr findings
  }
}
for {set i 0} {$i < [llength $macro_insts]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macro_insts]} {incr j} {
    set a [lindex $macro_insts $i]
    set b [lindex $macro_insts $j]
    if {[overlaps [box [$a getBBox]] [halo_box $b]] || [overlaps [halo_box $a] [box [$b getBBox]]]} {
      result macros:overlap 0 "[$a getName] and [$b getName] overlap or reach into the other's halo"
      incr findings
    }
  }
}
if {!$findings} {
  result macros 1 "[llength $macro_insts] macros fixed, inside the core, on the grid and clear of each other's halos"
}

# supply pins of every instance
set open {}
set wrong {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend open $pin
    } elseif {[$net getSigType] ne $type} {
      lappend wrong "$pin on [$net getName]"
    }
  }
}
foreach pin [lrange $open 0 19] { result supply:pins 0 "$pin has no net" }
foreach pin [lrange $wrong 0 19] { result supply:pins 0 "$pin, a net of the other supply" }
set more [expr {max([llength $open] - 20, 0) + max([llength $wrong] - 20, 0)}]
if {$more} { result supply:pins 0 "$more more supply pins open or crossed" }
if {![llength $open] && ![llength $wrong]} {
  result supply:pins 1 "$supply_pins supply pins, each on its own supply net"
}

# every shape of each supply net joined to its pin
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supply_nets [$net getName] }
}
if {![llength $supply_nets]} { result supply:grid 0 "no supply net" }
foreach net $supply_nets {
  set report [file join [file dirname $::env(CHECK_DB)] grid_$net.rpt]
  file delete $report
  lassign [capture { check_power_grid -net $net -error_file $report }] status error text
  if {$status || $error eq "0"} {
    set lines [split $text \n]
    set message [string trim [lindex [lsearch -all -inline $lines {*ERROR*}] 0]]
    if {$message eq ""} { set message $error }
    set cause [lindex [lsearch -all -inline $lines {*WARNING*}] 0]
    if {$cause ne ""} { append message " [string trim $cause]" }
    result supply:grid:$net 0 "$message[expr {[file exists $report] ? ", see $report" : ""}]"
  } else {
    result supply:grid:$net 1 "all shapes connected"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
