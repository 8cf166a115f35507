set root $::env(PROJECT_ROOT)
set build $::env(BUILD_DIR)
source $root/flow/common/platform.tcl
source $root/flow/dsr_lane/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
read_def $build/placed.def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# die a tenth taller
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy] / 10}]]

# a lower bank upright, its pins away from the band
set lowest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} continue
  if {$lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]} { set lowest $inst }
}
set x [[$lowest getBBox] xMin]
set y [[$lowest getBBox] yMin]
$lowest setPlacementStatus PLACED
$lowest setOrient R0
$lowest setLocation $x $y

# a data pin on the upper edge
place_pin -pin_name stat_error -layer Metal2 -location [list 400.08 [expr {[[$block getDieArea] yMax] / double($dbu) - 0.5}]] -pin_size {0.2 1.0}

# a cell inside a bank's keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set bank [[$lowest getBBox] xMax]
    $inst setLocation [expr {$bank + $dbu}] [expr {$y + 100 * $dbu}]
    break
  }
}

# a scan flop swapped back to a plain one, which leaves its chain open
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D RESET_B Q} { dict set pins $pin [[$inst findITerm $pin] getNet] }
  lassign [$inst getLocation] fx fy
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] $name]
  dict for {pin net} $pins { if {$net ne "NULL"} { [$flop findITerm $pin] connect $net } }
  $flop setLocation $fx $fy
  $flop setPlacementStatus PLACED
  break
}

# a supply stripe on the layer above the lane's top
set vdd [$block findNet VDD]
set stripe [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $stripe [[ord::get_db_tech] findLayer TopMetal2] 0 [expr {200 * $dbu}] [$die xMax] [expr {204 * $dbu}] STRIPE

write_def $::env(BAD_DEF)
