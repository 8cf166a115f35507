# release 1.3: a new layout of the top from the 1.3 RTL, beside the 1.1 lane
r13_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef SYNTH_RUN
include $(r13_root)/tools/tools.mk
endif
ifndef stage_run
include $(r13_root)/flow/common/stage.mk
endif

ECO_LANE_BUILD ?= build/eco/dsr_lane
R13_PNR ?= build/r13/pnr
R13_BUILD ?= build/r13/isabela_dsr
R13_VIEWS ?= $(R13_PNR)/views
R13_SIGNOFF ?= build/signoff/r13
R13_CHECKS ?= build/own_checks_r13
R13_DESIGN := release/1.3/design.json

# the top's own files of the 1.3 description, in its order, the package first
r13_rtl := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R13_DESIGN))
r13_top_modules := dsr_pkg isabela_dsr dsr_pixel_distribution dsr_geometry_setup dsr_register_port dsr_register_file \
  dsr_voxel_alignment fifo_ram clock_gate clock_mux synchronizer reset_synchronizer revision_code
r13_top_rtl := $(foreach file,$(r13_rtl),$(if $(filter $(basename $(notdir $(file))),$(r13_top_modules)),$(file)))

# Place and route of the 1.3 top with the rules of isabela_dsr.mk, on the 1.1 lane's views. The
# lane is read by content only.
R13_LANE_VIEW_DB ?= $(ECO_LANE_BUILD)/final.odb
r13_pnr_vars = TOP_BUILD=$(R13_PNR) TOP_VIEWS=$(R13_VIEWS) TOP_RTL="$(r13_top_rtl)" LANE_VIEW_DB=$(R13_LANE_VIEW_DB)
r13_views = $(R13_VIEWS)/dsr_lane.lef $(foreach corner,slow typ fast,$(R13_VIEWS)/dsr_lane_$(corner).lib)

.PHONY: pnr-1.3 top-1.3 r13-hashes
pnr-1.3:
	@test -f $(R13_LANE_VIEW_DB) || { echo "pnr-1.3: no 1.1 lane $(R13_LANE_VIEW_DB), run make eco-lane" >&2; exit 1; }
	@$(MAKE) --no-print-directory route-top $(r13_pnr_vars)

r13-hashes:

# Spare groups on filler sites of the routed top, as release 1.1 placed them, then routing of their
# tie nets, repair in func and shift with only new cells placed, and fillers again.
r13_flow = $(common_flow) flow/common/route_config.tcl /opt/signoff/sdc.tcl flow/isabela_dsr/config.tcl \
  flow/isabela_dsr/route_config.tcl constraints/isabela_dsr/func.sdc constraints/isabela_dsr/shift.sdc $(r13_views)
r13_env = PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(R13_BUILD) DESIGN=isabela_dsr BLOCK_VIEW_DIR=$(R13_VIEWS) TMPDIR=/tmp
r13_stage = $(call stage_run,isabela_dsr,$(R13_BUILD),$(r13_env),$(1),$(2))

define r13_drc_free
	@test ! -s $(1) || { rm -f $@; echo "top-1.3: the router left violations, see $(1)" >&2; exit 1; }
endef

top-1.3: pnr-1.3
	@$(MAKE) --no-print-directory $(R13_BUILD)/filled.gds $(R13_BUILD)/final.png

$(R13_BUILD)/spares.hash: r13-hashes
	@test -f $(R13_PNR)/final.odb || { echo "top-1.3: no routed top $(R13_PNR)/final.odb, run make pnr-1.3" >&2; exit 1; }
	$(call stage_hash,$(R13_PNR)/final.odb flow/isabela_dsr/spares.tcl eco/flow/common/spare_cells.tcl $(r13_flow),$(ROUTER_VERSION))

$(R13_BUILD)/spares.odb: $(R13_BUILD)/spares.hash
	$(call r13_stage,spares,SPARES_BASE=$(R13_PNR)/final.odb $(ROUTER_RUN) flow/isabela_dsr/spares.tcl)

$(R13_BUILD)/route.hash: $(R13_BUILD)/spares.odb r13-hashes
	$(call stage_hash,$< eco/flow/common/route.tcl $(r13_flow),$(ROUTER_VERSION))

$(R13_BUILD)/route.odb: $(R13_BUILD)/route.hash
	$(call r13_stage,spares_route,ECO_FROM=$(R13_BUILD)/spares.odb ECO_TO=$@ $(ROUTER_RUN) eco/flow/common/route.tcl)
	$(call r13_drc_free,$(R13_BUILD)/reports/eco_route_drc.rpt)

$(R13_BUILD)/eco.hash: $(R13_BUILD)/route.odb r13-hashes
	$(call stage_hash,$< eco/flow/common/repair.tcl $(ROUTER_ECO_HOOK) $(r13_flow),$(ROUTER_VERSION))

$(R13_BUILD)/eco.odb: $(R13_BUILD)/eco.hash
	$(call r13_stage,spares_repair_func,ECO_MODE=func ECO_FROM=$(R13_BUILD)/route.odb ECO_TO=$(R13_BUILD)/eco_func.odb ECO_HOOK=$(ROUTER_ECO_HOOK) $(ROUTER_RUN) eco/flow/common/repair.tcl)
	$(call r13_drc_free,$(R13_BUILD)/reports/eco_func_drc.rpt)
	$(call r13_stage,spares_repair_shift,ECO_MODE=shift ECO_FROM=$(R13_BUILD)/eco_func.odb ECO_TO=$@ ECO_HOOK=$(ROUTER_ECO_HOOK) $(ROUTER_RUN) eco/flow/common/repair.tcl)
	$(call r13_drc_free,$(R13_BUILD)/reports/eco_shift_drc.rpt)

$(R13_BUILD)/final.hash: $(R13_BUILD)/eco.odb r13-hashes
	$(call stage_hash,$< eco/flow/common/finish.tcl eco/flow/common/slack.tcl $(r13_flow),$(ROUTER_VERSION))

$(R13_BUILD)/final.odb: $(R13_BUILD)/final.hash
	$(call r13_stage,finish,$(ROUTER_RUN) eco/flow/common/finish.tcl)
	$(call r13_stage,slack_func,ECO_MODE=func $(ROUTER_RUN) eco/flow/common/slack.tcl)
	$(call r13_stage,slack_shift,ECO_MODE=shift $(ROUTER_RUN) eco/flow/common/slack.tcl)

# the kit's cells and memories and the 1.1 lane merged into the routed DEF, then metal fill
r13_lef = $(kit_platform)/lef/sg13g2_tech.lef $(kit_platform)/lef/sg13g2_stdcell.lef $(top_macros:%=$(kit_sram)/lef/%.lef) \
  $(R13_VIEWS)/dsr_lane.lef

$(R13_BUILD)/gds.hash: $(R13_BUILD)/final.odb r13-hashes
	@test -f $(ECO_LANE_BUILD)/final.gds || { echo "top-1.3: no lane layout $(ECO_LANE_BUILD)/final.gds" >&2; exit 1; }
	$(call stage_hash,$< $(ECO_LANE_BUILD)/final.gds $(R13_VIEWS)/dsr_lane.lef flow/common/stream.py,$(STREAM_VERSION))

$(R13_BUILD)/final.gds: $(R13_BUILD)/gds.hash
	$(call r13_stage,gds,$(STREAM_PYTHON) flow/common/stream.py --def $(R13_BUILD)/final.def --top isabela_dsr \
	  --tech $(kit_platform)/sg13g2.lyt --lef $(r13_lef) --gds $(top_gds) --block dsr_lane=$(ECO_LANE_BUILD)/final.gds --out $@)

$(R13_BUILD)/fill.hash: $(R13_BUILD)/final.gds r13-hashes
	@test -f $(ECO_LANE_BUILD)/filled.gds || { echo "top-1.3: no filled lane layout $(ECO_LANE_BUILD)/filled.gds" >&2; exit 1; }
	$(call stage_hash,$< $(ECO_LANE_BUILD)/filled.gds flow/common/fill.py flow/dsr_lane/fill.tcl $(kit_fill_rules),$(STREAM_VERSION))

$(R13_BUILD)/filled.gds: $(R13_BUILD)/fill.hash
	$(call r13_stage,fill,$(STREAM_PYTHON) flow/common/fill.py --gds $(R13_BUILD)/final.gds --top isabela_dsr \
	  --settings flow/dsr_lane/fill.tcl --block dsr_lane=$(ECO_LANE_BUILD)/filled.gds --threads $(TOP_FILL_THREADS) --out $@)

$(R13_BUILD)/final.png: $(R13_BUILD)/final.odb flow/isabela_dsr/picture.tcl
	$(call r13_stage,final_picture,PICTURE_DEF=$(R13_BUILD)/final.def PICTURE=$@ $(PICTURE_RUN) flow/isabela_dsr/picture.tcl)
	@test -s $@ || { echo "top-1.3: no picture written" >&2; exit 1; }

# Whole sign-off of both levels. The lane is 1.1's layout signed off under 1.3, and the top's levels
# check reads that run, so the lane goes first.
.PHONY: signoff-1.3-lane signoff-1.3-top
signoff-1.3-lane: gds-lane eco-lane
	@mkdir -p $(R13_SIGNOFF)
	$(call signoff_whole,release/1.3/signoff/dsr_lane.toml,$(R13_SIGNOFF)/dsr_lane)

signoff-1.3-top: signoff-1.3-lane top-1.3
	$(call signoff_whole,release/1.3/signoff/isabela_dsr.toml,$(R13_SIGNOFF)/isabela_dsr)

# Own checks of 1.3: release 1.0's set on the 1.3 layouts, the REVISION ties at METAL 2, every layer
# against 1.3's record, the register port's nets, the sky130 part's bench, the field-bit builds, and
# the two fixes with the one-close bound on the 1.3 RTL and their bad inputs.
R13_LAYERS_RECORD ?= runs/full_layers_1.3.csv
r13_port_logs = $(R13_PNR)/logs/eco_func.log $(R13_PNR)/logs/eco_shift.log \
  $(R13_BUILD)/logs/spares_route.log $(R13_BUILD)/logs/spares_repair_func.log $(R13_BUILD)/logs/spares_repair_shift.log

r13_check_vars = CHECKS_BUILD=$(R13_CHECKS) ECO_CHECKS_BUILD=$(R13_CHECKS) CHECK_SIGNOFF=$(R13_SIGNOFF) CHECK_RTL="$(r13_rtl)" \
  REVISION_METAL=2 REVISION_READER=synthesized REVISION_TIES_DEF=$(R13_BUILD)/final.def \
  LAYERS_LANE_GDS=$(ECO_LANE_BUILD)/filled.gds LAYERS_TOP_GDS=$(R13_BUILD)/filled.gds FULL_LAYERS_RECORD=$(R13_LAYERS_RECORD) \
  CHECK_TOP_SYNTH=$(R13_PNR)/synth.v CHECK_TOP_ROUTED=$(R13_BUILD)/final.v \
  CHECK_LANE_SYNTH=$(LANE_BUILD)/synth.v CHECK_LANE_ROUTED=$(ECO_LANE_BUILD)/final.v \
  CHECK_TOP_CHAINS=$(R13_PNR)/scan_chains.txt CHECK_LANE_CHAINS=$(LANE_BUILD)/scan_chains.txt \
  CHECK_TOP_DEF=$(R13_BUILD)/final.def CHECK_TOP_PLACED=$(R13_PNR)/placed.def CHECK_LANE_DEF=$(ECO_LANE_BUILD)/final.def \
  CHECK_TOP_SPEF=$(R13_BUILD)/final.spef CHECK_LANE_SPEF=$(ECO_LANE_BUILD)/final.spef \
  CHECK_LANE_FILLED_GDS=$(ECO_LANE_BUILD)/filled.gds CHECK_TOP_FILLED_GDS=$(R13_BUILD)/filled.gds CHECK_TOP_VIEWS=$(R13_VIEWS) \
  SKY130_REFERENCE_DIR=build/eco/sky130_reference SKY130_REFERENCE_RTL="$(eco_sky130_rtl)" \
  PORT_NETS_BUILD=$(R13_BUILD) PORT_NETS_VIEWS=$(R13_VIEWS) PORT_NETS_RUN=$(R13_PNR) PORT_NETS_OUT=$(R13_CHECKS)/port_nets \
  PORT_NETS_ECO_LOGS="$(r13_port_logs)"

r13_layout_checks := revision-ties revision-ties-bad full-layers full-layers-bad port-nets port-nets-bad
r13_release_checks = $(own_checks) $(r13_layout_checks) bench-eco-sky130 bench-eco-kit-bad \
  bench-revision-builds bench-revision-builds-bad $(r13_rtl_checks)

.PHONY: own-checks-1.3 full-layers-record-1.3 full-layers-1.3
own-checks-1.3: top-1.3
	@$(MAKE) --no-print-directory own-checks $(r13_check_vars) own_checks="$(r13_release_checks)"

# every layer of both filled GDS, the lane's of 1.1 and the top's of 1.3
full-layers-record-1.3: top-1.3
	@$(MAKE) --no-print-directory full-layers-record $(r13_check_vars)

full-layers-1.3:
	@$(MAKE) --no-print-directory full-layers $(r13_check_vars)

# the fixes on the 1.3 RTL and their bad inputs, and the one-close bound with the queue proof
r13_formal_checks := model-formal model-formal-bad model-formal-lane3-bad model-formal-lane3-1.1-bad \
  model-formal-idle-1.1-bad model-formal-lane3-release-bad model-formal-lane3-wait-bad \
  model-formal-lane3-bench model-formal-lane3-bench-1.1-bad model-formal-bench-bad \
  model-formal-queue model-formal-queue-bad
r13_bench_checks := bench-1.3 bench-1.3-geometry-1.2 bench-1.3-split bench-1.3-split-1.2 bench-1.3-sweep-1.1 \
  bench-1.3-sweep-bad bench-1.3-mutants-bad bench-1.3-bound-bad
r13_rtl_checks = $(r13_formal_checks) $(r13_bench_checks)
