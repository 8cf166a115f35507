set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "$::env(HANDOFF_DB) holds [$block getName], not $design" }

# the second with supply pins, for LVS
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v
