# laypnr's repair on extracted parasitics: repair_design on broken slew or capacitance limits, setup
# repair, routing of the changed nets and a new extraction, each round kept only where it gains.
# Hold stays with the tree and global-route stages, whose margins sign-off has confirmed.
repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] \
  -design_args [list -slew_margin $eco_slew_margin] -skip_hold \
  -route_args [list -droute_end_iter $route_iterations -output_drc $eco_drc_report]
