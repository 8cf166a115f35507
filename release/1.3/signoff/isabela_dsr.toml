include = "signoff/isabela_dsr.limits.toml"
design = "release/1.3/design.json"

# the build folder, another for a scratch build
[vars]
build = "build"

[files]
synth = "$build/r13/pnr/synth.v"
def = "$build/r13/isabela_dsr/final.def"
gds = "$build/r13/isabela_dsr/filled.gds"

# fill is added to the GDS after routing, so the kit's density rules are judged
[decks]
density = true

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
lef = "$build/r13/pnr/views/dsr_lane.lef"
gds = "$build/eco/dsr_lane/filled.gds"
lib = { slow = "$build/r13/pnr/views/dsr_lane_slow.lib", typ_1p20V_25C = "$build/r13/pnr/views/dsr_lane_typ.lib", fast = "$build/r13/pnr/views/dsr_lane_fast.lib" }
report = "$build/signoff/r13/dsr_lane/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_port.acknowledge_level"]
reason = "the four-phase request and acknowledge levels cross between reg_clk and clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.synced"]
to = ["u_register_port.u_core_ready_sync.meta"]
modes = ["func"]
reason = "the core's reset state enters reg_clk as data through a two-flop synchronizer that no reset clears, and every reg_clk flop reads it from that synchronizer's output"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_address", "u_register_port.access_write", "u_register_port.access_write_data"]
reason = "the request bundle is held while the request level is high and is used in clk only after that level has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "read data are held in clk while the acknowledge level is high and are taken into reg_clk only after that level has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in their own domain, and each clears only flops of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift both resets drive the flops' reset pins directly from the tester and are timed as data on the scan clock"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 23"
