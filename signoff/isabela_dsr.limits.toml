# Isabela-DSR top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the planned 13,000 of the top's own logic

[timing]
max_delay_ns = 9.6             # crossings between reg_clk and clk, asynchronous resets

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.615              # 104 MHz
uncertainty_ns = [0.05, 0.2885]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0               # register port, 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0               # scan shift, 20 MHz
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = ["cam_*"]
modes = ["func"]
input_ns = [0.0, 3.8]          # camera receiver adjacent
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["vox_*"]
modes = ["func"]
input_ns = [0.0, 4.8]          # frame writer across the die
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 18.0]         # register port, of 40 ns
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]         # tester, 40% of the shift period
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.5              # the top's share of 3% per rail

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_voxels_per_kcycle"   # FIGURE voxels_per_kcycle, sustained workload
min = 2200

[[goal]]
figure = "die_area_um2"        # 1.3:1 around four lanes with channels of at most 25 um, frozen RTL
max = 7030000
