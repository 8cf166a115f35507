read_db $::env(ECO_FROM)
set block [ord::get_db_block]

# a Metal2 obstruction over the whole spare NOR, so every way into its Metal1 pins shorts to it
set nor [$block findInst spare_fifo_west_0_nor2_0]
if {$nor eq "NULL"} { error "no spare_fifo_west_0_nor2_0 in $::env(ECO_FROM)" }
set box [$nor getBBox]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]

write_db $::env(ECO_TO)
