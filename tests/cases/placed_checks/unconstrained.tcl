read_db $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]

# an output port on a register, timed in neither mode
foreach inst [$block getInsts] {
  set q [$inst findITerm Q]
  if {$q ne "NULL" && [$q getNet] ne "NULL"} break
}
set port [odb::dbBTerm_create [$q getNet] spare_out]
$port setIoType OUTPUT

write_db $::env(BAD_DB)
