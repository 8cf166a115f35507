s/^set_clock_uncertainty -hold 0.05 \[get_clocks clk\]$/set_clock_uncertainty -hold 0.15 [get_clocks clk]/
