# the worst hold at fast is at most +0.114 ns (func on the router's extraction), so 0.2 ns more uncertainty fails both modes on either extraction by at least 0.086 ns, four times the 20 ps between the extractions.
s/^set_clock_uncertainty -hold 0.05 \[get_clocks clk\]$/set_clock_uncertainty -hold 0.25 [get_clocks clk]/
