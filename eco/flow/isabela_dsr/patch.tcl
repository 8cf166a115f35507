source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $root/flow/common/route_config.tcl
read_db $::env(ECO_BASE)
source $root/eco/flow/common/spare_cells.tcl
set reports $build/reports
file mkdir $reports

freeze_layout
filler_runs
set removed_fillers {}

proc port_flop {register bit} {
  global block
  set inst [$block findInst "u_register_port.$register\\\[$bit\\\]\$_DFF_P_"]
  if {$inst eq "NULL"} { error "no flop u_register_port.$register\[$bit\]" }
  return $inst
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
  return [odb::dbNet_create $block $name]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on [$inst getName]" }
  $iterm connect $net
}

# A net that gains or loses a pin loses its wires, and is routed again in the next stage.
set rewired {}
proc rewire {net} {
  global rewired
  if {[$net getName] in $rewired} return
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rewired [$net getName]
}

# REVISION at 0x04 reads KIT in bits 3:0 and METAL in bits 11:8
set field_bits {kit 0 kit 1 kit 2 kit 3 metal 0 metal 1 metal 2 metal 3}
set read_bits {0 1 2 3 8 9 10 11}
set kit_value 1
set metal_value 0

# Decode of access_address == 8'h04, from the flops' outputs as they are. The decode sits beside the
# address flops, about 700 um below the read data flops, so that only its select net goes the long
# way. Beside the read data flops it would stretch all eight address nets, which then need buffers.
set address {}
set address_pins {}
for {set bit 0} {$bit < 8} {incr bit} {
  set output [[port_flop access_address $bit] findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} { error "access_address\[$bit\] drives no net" }
  lappend address $net
  lappend address_pins $output
}
lassign [pins_centre $address_pins] decode_x decode_y
set high [place_on_fillers u_register_file.revision_select_high sg13g2_nor4_1 $decode_x $decode_y]
set low [place_on_fillers u_register_file.revision_select_low sg13g2_nor3_1 $decode_x $decode_y]
set select [place_on_fillers u_register_file.revision_select sg13g2_and3_1 $decode_x $decode_y]
foreach pin {A B C D} bit {7 6 5 4} {
  connect_pin $high $pin [lindex $address $bit]
  rewire [lindex $address $bit]
}
foreach pin {A B C} bit {3 1 0} {
  connect_pin $low $pin [lindex $address $bit]
  rewire [lindex $address $bit]
}
set high_zero [new_net u_register_file.revision_high_zero]
set low_zero [new_net u_register_file.revision_low_zero]
set selected [new_net u_register_file.revision_selected]
connect_pin $high Y $high_zero
connect_pin $low Y $low_zero
connect_pin $select A $high_zero
connect_pin $select B $low_zero
connect_pin $select C [lindex $address 2]
connect_pin $select X $selected
rewire [lindex $address 2]

# Each field bit has a tie-high and a tie-low cell, and its net takes the one of its value. The
# other stays placed with its output open, so that a metal-only change can move the bit.
foreach {field index} $field_bits bit $read_bits {
  set flop [port_flop read_data $bit]
  set data [$flop findITerm D]
  lassign [pins_centre [list $data]] x y

  set read [place_on_fillers u_register_file.revision_read_$bit sg13g2_a21o_1 $x $y]
  set value [expr {([set ${field}_value] >> $index) & 1}]
  set tie_high [place_on_fillers u_register_file.u_revision_code.u_$field${index}_high sg13g2_tiehi $x $y]
  set tie_low [place_on_fillers u_register_file.u_revision_code.u_$field${index}_low sg13g2_tielo $x $y]
  set field_net [new_net "u_register_file.revision_$field\\\[$index\\\]"]
  if {$value} {
    connect_pin $tie_high L_HI $field_net
  } else {
    connect_pin $tie_low L_LO $field_net
  }
  $tie_high setDoNotTouch 1
  $tie_low setDoNotTouch 1

  # Release 1.0 reads 0 at this address, so its read data OR the selected field bit is exact.
  set previous [$data getNet]
  if {$previous eq "NULL"} { error "read_data\[$bit\] has no D net" }
  set next [new_net "u_register_file.revision_read_data\\\[$bit\\\]"]
  connect_pin $read A1 $selected
  connect_pin $read A2 $field_net
  connect_pin $read B1 $previous
  connect_pin $read X $next
  $flop setDoNotTouch 0
  $data disconnect
  $data connect $next
  $flop setDoNotTouch 1
  rewire $previous
  puts "read_data\[$bit\]: [expr {$value ? "high" : "low"}] $field$index, previous D net [$previous getName]"
}

global_connect
check_placement
puts "nets rewired: [llength $rewired]"
puts "fillers removed: [llength $removed_fillers]"
set file [open $reports/eco_fillers_removed_patch.txt w]
puts $file [join [lsort $removed_fillers] \n]
close $file

write_db $build/patch.odb
write_def $build/patch.def
