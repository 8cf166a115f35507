source $::env(PROJECT_ROOT)/flow/common/open.tcl
read_db $::env(METAL_BASE)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# REVISION bit 8 (METAL bit 0) and its tie pair
set read [get_cells u_register_file.revision_read_8]
set bit_pin [get_pins u_register_file.revision_read_8/A2]
set bit_net [get_nets -of_objects $bit_pin]
set drivers [get_pins -of_objects $bit_net -filter "direction == output"]
if {[llength $drivers] != 1} { error "REVISION bit 8 has [llength $drivers] drivers" }
set low [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
set high [$block findInst [string map {_low _high} [$low getName]]]
if {[[$low getMaster] getName] ne "sg13g2_tielo"} { error "bit 8 is driven by [$low getName], not a tie-low cell" }
if {$high eq "NULL" || [[$high getMaster] getName] ne "sg13g2_tiehi"} { error "no tie-high cell beside [$low getName]" }
set net [sta::sta_to_db_net $bit_net]
set high_output [$high findITerm L_HI]
if {[$high_output getNet] ne "NULL"} { error "[$high getName] drives [[$high_output getNet] getName] already" }
puts "bit 8: net [$net getName], from [$low getName] to [$high getName]"

# The 1.1 patch left both tie cells dont_touch, so the flag is cleared for the edit and set again.
$low setDoNotTouch 0
$high setDoNotTouch 0
[$low findITerm L_LO] disconnect
$high_output connect $net
$low setDoNotTouch 1
$high setDoNotTouch 1

# the net's old wire goes, and the next stage routes it to the tie-high output
odb::dbWire_destroy [$net getWire]

set file [open $reports/metal_edit.txt w]
puts $file "net [$net getName]"
puts $file "from [$low getName]/L_LO"
puts $file "to [$high getName]/L_HI"
close $file

write_db $build/edit.odb
write_def $build/edit.def
