source $::env(PROJECT_ROOT)/flow/common/open.tcl
read_db $::env(R12_BASE)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc db_inst {pin} { sta::sta_to_db_inst [get_cells -of_objects $pin] }
proc master {inst} { [$inst getMaster] getName }
proc um {value} { format %.2f [expr {$value / 1000.0}] }

# the one load of NET on a pin named PIN of a cell MASTER
proc load_of {net pin master} {
  set found {}
  foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set inst [db_inst $load]
    if {[master $inst] eq $master && [[$inst findITerm $pin] getNet] eq [sta::sta_to_db_net [get_nets $net]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "$net has [llength $found] loads on $master/$pin, not one" }
  return [lindex $found 0]
}

proc net_on {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is open" }
  return $net
}

# release logic of the pixel distribution
set first u_pixel_distribution.first_forward
set close u_pixel_distribution.close_held
set first_net [sta::sta_to_db_net [get_nets $first]]
set close_net [sta::sta_to_db_net [get_nets $close]]

# credit blocks release: (close_held & !&credit[3:1]) | !credit[0]
set blocking [load_of $close A1 sg13g2_a21o_1]
set blocked [net_on $blocking X]

# release_held = !((first_forward & blocked) | !HOLD_CREDIT), and the hold state's stay term
set release [load_of $first A1 sg13g2_a21oi_1]
set stay [load_of $first A sg13g2_nand4_1]
if {[net_on $release A2] ne $blocked} { error "[$release getName]/A2 is not on [$blocked getName]" }
if {[net_on $stay D] ne $blocked} { error "[$stay getName]/D is not on [$blocked getName]" }

# forward_first keeps the real first_forward on its B1
set forward [load_of $first B1 sg13g2_o21ai_1]
if {[net_on $forward A2] ne [net_on $release Y]} { error "[$forward getName] does not take release_held" }
puts "release logic: blocking [$blocking getName], release [$release getName], stay [$stay getName], forward [$forward getName]"

# Free spares of the FIFO group west of the release logic, nearest first. A free spare drives nothing and has
# every input on one of its group's tie-low nets.
set group spare_fifo_west_0
set reach [expr {100 * [$block getDbUnitsPerMicron]}]
set centre_x [expr {([[$release getBBox] xCenter] + [[$stay getBBox] xCenter]) / 2}]
set centre_y [expr {([[$release getBBox] yCenter] + [[$stay getBBox] yCenter]) / 2}]

proc nearest_spare {type output} {
  global block group centre_x centre_y reach
  set ranked {}
  foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]] || [master $inst] ne $type} continue
    if {[[$inst findITerm $output] getNet] ne "NULL"} continue
    set tied 1
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} || [[$term getMTerm] getName] eq $output} continue
      if {[$term getNet] eq "NULL" || ![string match ${group}_low_* [[$term getNet] getName]]} { set tied 0 }
    }
    if {!$tied} continue
    set box [$inst getBBox]
    lappend ranked [list [expr {abs([$box xCenter] - $centre_x) + abs([$box yCenter] - $centre_y)}] $inst]
  }
  if {![llength $ranked]} { error "no free $type in $group" }
  lassign [lindex [lsort -integer -index 0 $ranked] 0] distance inst
  if {$distance > $reach} { error "the nearest free $type, [$inst getName], is [um $distance] um from the release logic" }
  return $inst
}
set nor [nearest_spare sg13g2_nor2_1 Y]
set inv [nearest_spare sg13g2_inv_1 Y]
set used [list $nor $inv]
set new_nets {u_pixel_distribution.first_or_close_n u_pixel_distribution.first_or_close}

# REVISION bit 8 (METAL bit 0) and its tie pair, as in run T7
set bit_pin [get_pins u_register_file.revision_read_8/A2]
set drivers [get_pins -of_objects [get_nets -of_objects $bit_pin] -filter "direction == output"]
if {[llength $drivers] != 1} { error "REVISION bit 8 has [llength $drivers] drivers" }
set low [db_inst $drivers]
set high [$block findInst [string map {_low _high} [$low getName]]]
if {[master $low] ne "sg13g2_tielo"} { error "bit 8 is driven by [$low getName], not a tie-low cell" }
if {$high eq "NULL" || [master $high] ne "sg13g2_tiehi"} { error "no tie-high cell beside [$low getName]" }
if {[[$high findITerm L_HI] getNet] ne "NULL"} { error "[$high getName] drives a net already" }
set bit_net [net_on $low L_LO]

# expected lengths in the 1.1 layout, from pin centres and from the nearest point of a tapped net's wire
proc centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  list [$box xCenter] [$box yCenter]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc tap_distance {net point} {
  lassign $point x y
  set best {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set dx [expr {max([$shape xMin] - $x, 0, $x - [$shape xMax])}]
    set dy [expr {max([$shape yMin] - $y, 0, $y - [$shape yMax])}]
    if {$best eq "" || $dx + $dy < $best} { set best [expr {$dx + $dy}] }
  }
  if {$best eq ""} { error "[$net getName] has no wire to tap" }
  return $best
}
set sinks [list [centre $inv Y] [centre $release A1] [centre $stay A]]
set xs [lmap point $sinks { lindex $point 0 }]
set ys [lmap point $sinks { lindex $point 1 }]
set plan [open $reports/r12_plan.txt w]
puts $plan "spare cells used [llength $used], cells added 0, removed 0, moved 0, resized 0"
foreach spare $used {
  puts $plan "spare [$spare getName] [master $spare] at [um [[$spare getBBox] xMin]] [um [[$spare getBBox] yMin]]"
}
puts $plan "expected um [um [distance [centre $nor Y] [centre $inv A]]] [lindex $new_nets 0]"
puts $plan "expected um [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] [lindex $new_nets 1]"
puts $plan "expected um [um [tap_distance $first_net [centre $nor A]]] $first tap to [$nor getName]/A"
puts $plan "expected um [um [tap_distance $close_net [centre $nor B]]] $close tap to [$nor getName]/B"
close $plan

# Every cell of the edit and the spares' tie nets carry dont_touch, so the flags are cleared for the edit
# and set again as they were.
set touched_insts [concat $used [list $release $stay $low $high]]
set touched_nets {}
foreach term [concat {*}[lmap spare $used { $spare getITerms }]] {
  if {[[$term getMTerm] getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} { lappend touched_nets [$term getNet] }
}
set touched_nets [lsort -unique [concat $touched_nets [list $first_net $close_net $bit_net]]]
set flags {}
foreach object [concat $touched_insts $touched_nets] {
  lappend flags $object [$object isDoNotTouch]
  $object setDoNotTouch 0
}

# first_or_close = first_forward | close_held, through the spare NOR and inverter
lassign [lmap name $new_nets { odb::dbNet_create $block $name }] first_or_close_n first_or_close
$first_or_close_n setSigType SIGNAL
$first_or_close setSigType SIGNAL
set changed [list $first_net $close_net $bit_net $first_or_close_n $first_or_close]
set moves {}
proc move {inst pin net} {
  global changed moves
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    lappend changed $old
    $term disconnect
  }
  $term connect $net
  lappend moves "[$inst getName]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}
move $nor A $first_net
move $nor B $close_net
move $nor Y $first_or_close_n
move $inv A $first_or_close_n
move $inv Y $first_or_close

# release_held and the hold state take first_or_close in place of first_forward
move $release A1 $first_or_close
move $stay A $first_or_close

# METAL bit 0 to its tie-high cell
[$low findITerm L_LO] disconnect
lappend moves "[$low getName]/L_LO [$bit_net getName] -> open"
move $high L_HI $bit_net

foreach {object flag} $flags { $object setDoNotTouch $flag }

# the changed nets lose their wires, and the route stage routes them with the new ones
set changed [lsort -unique $changed]
foreach net $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set file [open $reports/r12_edit.txt w]
puts $file [join $moves \n]
close $file
set file [open $reports/r12_changed_nets.txt w]
puts $file [join [lmap net $changed { $net getName }] \n]
close $file

write_db $build/edit.odb
write_def $build/edit.def
