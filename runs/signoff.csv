name,figure,value
dsr_lane,bench_voxels_per_kcycle,2223
dsr_lane,cell_area_um2,232250
dsr_lane,core_area_um2,1.43751e+06
dsr_lane,die_area_um2,1.45809e+06
dsr_lane,excepted_endpoints,0
dsr_lane,exceptions,0
dsr_lane,hold_slack_ns,0.0924
dsr_lane,period_ns,9.615
dsr_lane,power_mw,15.6164
dsr_lane,setup_slack_ns,0.96709
dsr_lane,synth_cells,11632
dsr_lane,timed_endpoints,10384
dsr_lane,wire_length_um,701085
isabela_dsr,bench_voxels_per_kcycle,2223
isabela_dsr,cell_area_um2,156341
isabela_dsr,core_area_um2,6.79426e+06
isabela_dsr,die_area_um2,7.0232e+06
isabela_dsr,excepted_endpoints,894
isabela_dsr,exceptions,9
isabela_dsr,hold_slack_ns,0.076386
isabela_dsr,max_delays_ns,9.6
isabela_dsr,period_ns,9.615
isabela_dsr,power_mw,71.1941
isabela_dsr,setup_slack_ns,1.53742
isabela_dsr,synth_cells,3688
isabela_dsr,timed_endpoints,10308
isabela_dsr,wire_length_um,884717
