source $::env(PROJECT_ROOT)/flow/common/open.tcl
set mode $::env(ECO_MODE)
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $root/constraints/$design/$mode.sdc
source $root/flow/common/rc.tcl
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# worst and total slack a corner, on the finish stage's extraction
set file [open $build/reports/final_slack_$mode.txt w]
foreach corner $corners {
  foreach {check side} {setup -max hold -min} {
    puts $file "$mode $corner $check wns [format %.3f [worst_slack $side -corner $corner]]"
    puts $file "$mode $corner $check tns [format %.3f [total_negative_slack $side -corner $corner]]"
  }
}
close $file
