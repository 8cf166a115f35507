include = "signoff/dsr_lane.limits.toml"
design = "release/1.3/designs/dsr_lane.json"

# the build folder, another for a scratch build
[vars]
build = "build"

[files]
synth = "$build/dsr_lane/synth.v"
def = "$build/eco/dsr_lane/final.def"
gds = "$build/eco/dsr_lane/filled.gds"

# fill is added to the GDS after routing, so the kit's density rules are judged
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/dsr_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsr_lane/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# the top's FIFOs, for the top's testbench in which the lane is tested
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# port budgets: the top registers both ends of every lane connection
[[timing.port]]
name = ["pix_*", "cfg_*", "vox_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 40

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "unread_input"
names = ["cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "no lane parameter uses configuration bits 31:24, which the top drives to 0"

# Release 1.3 keeps the 1.1 lane, which is release 1.0's routed lane with spare cells added.
[frozen]
start = "$build/dsr_lane/final.def"
keep = ["logic", "placement", "pins", "outline", "clock_tree"]
except = ["spare_*_dfrbp_*"]
reason = "release 1.1 adds two spare groups a unit on sites that only fillers held; their flops (spare_*_dfrbp_*) are new registers with clock, data and reset tied low, and no release 1.0 cell moves or changes"
