/^dsr_lane,10,0,/d
