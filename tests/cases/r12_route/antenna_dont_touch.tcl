read_db $::env(ECO_FROM)
set block [ord::get_db_block]

# Metal2's cumulative area ratio from 200 to 100, which ten nets of the 1.1 top exceed
[[[ord::get_db_tech] findLayer Metal2] getDefaultAntennaRule] setCAR 100

# one of them under dont_touch, as the spare tie nets are, so detailed route leaves its violation to the bridges
set net [$block findNet _0525_]
if {$net eq "NULL"} { error "no _0525_ in $::env(ECO_FROM)" }
$net setDoNotTouch 1

write_db $::env(ECO_TO)
