# Isabela-DSR lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the planned 17,000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.615              # 104 MHz
uncertainty_ns = [0.05, 0.2885]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0               # scan shift, 20 MHz
uncertainty_ns = [0.05, 1.5]

[limits]
ir_drop_pct = 1.5              # the lane's share of 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"        # outline at 56% starting utilization and 1.5:1, frozen RTL
max = 1460000
