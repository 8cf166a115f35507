$a\
set_max_transition -clock_path 0.05 [get_clocks clk]
