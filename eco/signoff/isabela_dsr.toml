include = "signoff/isabela_dsr.limits.toml"
design = "eco/design.json"

# the build folder, another for a scratch build; release 1.0 is built in it too
[vars]
build = "build"

[files]
synth = "$build/eco/isabela_dsr/synth.v"
def = "$build/eco/isabela_dsr/final.def"
gds = "$build/eco/isabela_dsr/filled.gds"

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
lef = "$build/eco/isabela_dsr/views/dsr_lane.lef"
gds = "$build/eco/dsr_lane/filled.gds"
lib = { slow = "$build/eco/isabela_dsr/views/dsr_lane_slow.lib", typ_1p20V_25C = "$build/eco/isabela_dsr/views/dsr_lane_typ.lib", fast = "$build/eco/isabela_dsr/views/dsr_lane_fast.lib" }
report = "$build/signoff/eco/dsr_lane/report.json"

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
from = ["rst_n", "reg_rst_n", "u_core_reset_sync.synced"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in their own domain; the core's reset state enters reg_clk through a reset synchronizer of its own there, which synchronizes only the release: its assertion reaches reg_clk flops at no fixed edge, an erratum of this release (doc/interface.rst)"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift both resets drive the flops' reset pins directly from the tester and are timed as data on the scan clock"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 23"

# release 1.1 is release 1.0's routed top with the revision patch and spare cells added
[frozen]
start = "$build/isabela_dsr/final.def"
keep = ["placement", "pins", "outline", "clock_tree"]
except = ["spare_*_dfrbp_*"]
reason = "release 1.1 adds the revision patch and one spare group at each of five places on sites that only fillers held; the spare flops (spare_*_dfrbp_*) are new registers with clock, data and reset tied low, and no release 1.0 cell moves"
