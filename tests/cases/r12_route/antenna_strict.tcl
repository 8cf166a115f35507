read_db $::env(ECO_FROM)

# Metal2's cumulative area ratio from 200 to 50, which nets into the lanes cannot meet by bridges
[[[ord::get_db_tech] findLayer Metal2] getDefaultAntennaRule] setCAR 50

write_db $::env(ECO_TO)
