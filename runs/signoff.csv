name,figure,value
dsr_lane,bench_voxels_per_kcycle,2223
dsr_lane,cell_area_um2,228232
dsr_lane,core_area_um2,1.43751e+06
dsr_lane,die_area_um2,1.45809e+06
dsr_lane,excepted_endpoints,0
dsr_lane,exceptions,0
dsr_lane,hold_slack_ns,0.077201
dsr_lane,period_ns,9.615
dsr_lane,power_mw,15.6346
dsr_lane,setup_slack_ns,1.16799
dsr_lane,synth_cells,11632
dsr_lane,timed_endpoints,10384
dsr_lane,wire_length_um,691140
