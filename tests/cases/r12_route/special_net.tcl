read_db $::env(ECO_FROM)
set block [ord::get_db_block]

# the new net from the spare NOR to the inverter marked special, which global and detailed route skip
set net [$block findNet u_pixel_distribution.first_or_close_n]
if {$net eq "NULL"} { error "no u_pixel_distribution.first_or_close_n in $::env(ECO_FROM)" }
$net setSpecial

write_db $::env(ECO_TO)
