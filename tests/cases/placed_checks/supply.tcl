read_db $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# a cell's power pin and a bank's ground pin left open
set cell ""
set bank ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$bank eq "" && [$master isBlock]} { set bank $inst }
  if {$cell eq "" && [$master getType] eq "CORE" && [$inst findITerm VDD] ne "NULL"} { set cell $inst }
}
[$cell findITerm VDD] disconnect
foreach iterm [$bank getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
    $iterm disconnect
    break
  }
}

# a piece of power stripe that joins nothing
set vdd [$block findNet VDD]
set stripe [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $stripe [[ord::get_db_tech] findLayer Metal5] [expr {55 * $dbu}] [expr {480 * $dbu}] [expr {60 * $dbu}] [expr {482 * $dbu}] STRIPE

write_db $::env(BAD_DB)
