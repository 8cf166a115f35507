set root $::env(PROJECT_ROOT)
source $root/flow/common/platform.tcl
source $root/flow/isabela_dsr/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
foreach name $blocks { read_lef $block_view_dir/$name.lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc units {value} { expr {round($value * $::dbu)} }
proc move {name dx dy} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [units $dx]}] [expr {$y + [units $dy]}]
}

# die 60 um taller at the north edge, which holds no pins
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [units 60]}]]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# south east lane 10 um lower than its neighbour
move u_lane3 0 -10

# north west lane mirrored in place
set lane [$block findInst u_lane0]
set location [$lane getLocation]
$lane setPlacementStatus PLACED
$lane setOrient MX
$lane setLocation {*}$location

# north east lane 10 um east, which widens the north channel to about 35 um
move u_lane2 10 0

# a camera, a voxel and a register port on the wrong edges
place_pin -pin_name {cam_data[0]} -layer Metal3 -location [list [expr {$die_width - 0.5}] 1200.0] -pin_size {1.0 0.2}
place_pin -pin_name vox_valid -layer Metal2 -location [list 1500.0 [expr {$die_height + 59.5}]] -pin_size {0.2 1.0}
place_pin -pin_name reg_req -layer Metal3 -location [list 0.5 1100.0] -pin_size {1.0 0.2}

# east stack broken, west stack moved in front of the west lanes' pin windows
move u_voxel_alignment.u_fifo3.u_sram 20 0
move u_voxel_alignment.u_fifo0.u_sram -100 0
move u_voxel_alignment.u_fifo1.u_sram -100 0

# a supply strap on poly
set strap [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $strap [$tech findLayer GatPoly] [units 100] [units 1100] [units 200] [units 1101] STRIPE

write_def $::env(BAD_DEF)
