include = "signoff/isabela_dsr.limits.toml"
design = "design.json"

[files]
synth = "build/isabela_dsr/synth.v"
def = "build/isabela_dsr/final.def"
gds = "build/isabela_dsr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isabela_dsr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isabela_dsr/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "dsr_lane"
lef = "build/isabela_dsr/views/dsr_lane.lef"
gds = "build/dsr_lane/final.gds"
lib = { slow = "build/isabela_dsr/views/dsr_lane_slow.lib", typ_1p20V_25C = "build/isabela_dsr/views/dsr_lane_typ.lib", fast = "build/isabela_dsr/views/dsr_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
reason = "the register port is asynchronous to clk; its request level crosses through a two-flop synchronizer and qualifies the bundle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in their own domain"
