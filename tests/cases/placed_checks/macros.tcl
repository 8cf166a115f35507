read_db $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks [list [$inst getName] $inst] }
}
lassign [lmap pair [lsort -index 0 $banks] { lindex $pair 1 }] upper_left upper_right lower_left lower_right

# the upper right bank loose, 1 um from its neighbour
set edge [[$upper_left getBBox] xMax]
lassign [$upper_right getLocation] x y
$upper_right setPlacementStatus PLACED
$upper_right setLocation [expr {$edge + $dbu}] $y

# the upper left bank 1 nm off the grid
lassign [$upper_left getLocation] x y
$upper_left setPlacementStatus PLACED
$upper_left setLocation [expr {$x + 1}] $y
$upper_left setPlacementStatus FIRM

# the lower left bank unplaced
$lower_left setPlacementStatus NONE

# the lower right bank 2 um below the core
lassign [$lower_right getLocation] x y
$lower_right setPlacementStatus PLACED
$lower_right setLocation $x [expr {$y - 2 * $dbu}]
$lower_right setPlacementStatus FIRM

write_db $::env(BAD_DB)
