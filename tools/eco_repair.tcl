# laypnr's repair on extracted parasitics: repair_design on broken slew or capacitance limits, setup
# and hold repair, routing of the changed nets and a new extraction, each round kept only where it
# gains. Hold is repaired only in the modes that ask for it.
if {$eco_hold} {
  set hold_options [list -hold_margin $eco_hold_margin]
} else {
  set hold_options [list -skip_hold]
}
repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] \
  -design_args [list -slew_margin $eco_slew_margin] {*}$hold_options \
  -route_args [list -droute_end_iter $route_iterations -output_drc $eco_drc_report]
