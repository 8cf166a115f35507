read_db $::env(ECO_FROM)
set block [ord::get_db_block]

# a filler moved one site east, over its neighbour
set filler [$block findInst FILLER_100_3086]
if {$filler eq "NULL"} { error "no FILLER_100_3086 in $::env(ECO_FROM)" }
lassign [$filler getLocation] x y
$filler setLocation [expr {$x + [[[$filler getMaster] getSite] getWidth]}] $y

write_db $::env(ECO_TO)
