# bit 3 of the walker's u_start register held at 0
s/u_start <= cfg_data\[21:0\];/u_start <= {cfg_data[21:4], 1'b0, cfg_data[2:0]};/
