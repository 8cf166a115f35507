source $::env(PROJECT_ROOT)/flow/common/open.tcl
read_db $::env(EQUIVALENCE_DB)
set block [ord::get_db_block]

# the stitched scan outputs have no twin in the RTL
set scan_outputs [lsort -unique [lmap chain $scan_chains { regsub {\[.*$} [lindex $chain 1] "" }]]
foreach bterm [$block getBTerms] {
  if {[regsub {\[.*$} [$bterm getName] ""] in $scan_outputs} { odb::dbBTerm_destroy $bterm }
}

write_verilog $::env(EQUIVALENCE_NETLIST)
