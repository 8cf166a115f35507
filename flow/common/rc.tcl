source $rc_script

# The platform's wire values give each cut 2 ohm and write that into the technology, while the
# technology LEF and sign-off's extraction take 2.2 to 22 ohm a cut. A wire that zig-zags through a
# crowded channel then read 815 ohm in the flow and 3,728 ohm in sign-off, so every stage takes the
# LEF's values for estimates and extraction alike.
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  if {$layer ne "Cont"} { set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] }
}
