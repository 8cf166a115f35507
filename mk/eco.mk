eco_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef SYNTH_RUN
include $(eco_root)/tools/tools.mk
endif
ifndef stage_run
include $(eco_root)/flow/common/stage.mk
endif
ifndef lane_stage
include $(eco_root)/mk/dsr_lane.mk
endif

# release 1.1, a functional change on the routed databases of release 1.0, whose cells stay in place
LANE_BUILD ?= build/dsr_lane
TOP_BUILD ?= build/isabela_dsr
ECO_LANE_BUILD ?= build/eco/dsr_lane
ECO_TOP_BUILD ?= build/eco/isabela_dsr
ECO_TOP_VIEWS ?= $(ECO_TOP_BUILD)/views

# the release's databases are read by content only, so that no rule here rebuilds release 1.0
eco_lane_base = $(LANE_BUILD)/final.odb
eco_top_base = $(TOP_BUILD)/final.odb

eco_flow := $(common_flow) flow/common/route_config.tcl /opt/signoff/sdc.tcl
eco_lane_flow := $(eco_flow) flow/dsr_lane/config.tcl flow/dsr_lane/route_config.tcl constraints/dsr_lane/func.sdc constraints/dsr_lane/shift.sdc
eco_top_flow := $(eco_flow) flow/isabela_dsr/config.tcl flow/isabela_dsr/route_config.tcl constraints/isabela_dsr/func.sdc constraints/isabela_dsr/shift.sdc
eco_top_views := $(ECO_TOP_VIEWS)/dsr_lane.lef $(foreach corner,slow typ fast,$(ECO_TOP_VIEWS)/dsr_lane_$(corner).lib)

eco_lane_env = PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(ECO_LANE_BUILD) DESIGN=dsr_lane TMPDIR=/tmp
eco_top_env = PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(ECO_TOP_BUILD) DESIGN=isabela_dsr BLOCK_VIEW_DIR=$(ECO_TOP_VIEWS) TMPDIR=/tmp
eco_lane_stage = $(call stage_run,dsr_lane,$(ECO_LANE_BUILD),$(eco_lane_env),$(1),$(2))
eco_top_stage = $(call stage_run,isabela_dsr,$(ECO_TOP_BUILD),$(eco_top_env),$(1),$(2))

# the router must leave no violation behind
define eco_drc_free
	@test ! -s $(1) || { rm -f $@; echo "eco: the router left violations, see $(1)" >&2; exit 1; }
endef

.PHONY: eco-lane eco-lane-views eco-hashes
eco-lane: $(ECO_LANE_BUILD)/filled.gds $(ECO_LANE_BUILD)/final.png $(ECO_LANE_BUILD)/reports/eco_summary.txt

eco-hashes:

# lane: spare groups on filler sites, routing of their tie nets, repair, fillers
$(ECO_LANE_BUILD)/spares.hash: eco-hashes
	@test -f $(eco_lane_base) || { echo "eco-lane: no release 1.0 lane $(eco_lane_base)" >&2; exit 1; }
	$(call stage_hash,$(eco_lane_base) eco/flow/dsr_lane/spares.tcl eco/flow/common/spare_cells.tcl $(eco_lane_flow),$(ROUTER_VERSION))

$(ECO_LANE_BUILD)/spares.odb: $(ECO_LANE_BUILD)/spares.hash
	$(call eco_lane_stage,eco_spares,ECO_BASE=$(eco_lane_base) $(ROUTER_RUN) eco/flow/dsr_lane/spares.tcl)

$(ECO_LANE_BUILD)/route.hash: $(ECO_LANE_BUILD)/spares.odb eco-hashes
	$(call stage_hash,$< eco/flow/common/route.tcl $(eco_lane_flow),$(ROUTER_VERSION))

$(ECO_LANE_BUILD)/route.odb: $(ECO_LANE_BUILD)/route.hash
	$(call eco_lane_stage,eco_route,ECO_FROM=$(ECO_LANE_BUILD)/spares.odb ECO_TO=$@ $(ROUTER_RUN) eco/flow/common/route.tcl)
	$(call eco_drc_free,$(ECO_LANE_BUILD)/reports/eco_route_drc.rpt)

$(ECO_LANE_BUILD)/eco.hash: $(ECO_LANE_BUILD)/route.odb eco-hashes
	$(call stage_hash,$< eco/flow/common/repair.tcl $(ROUTER_ECO_HOOK) $(eco_lane_flow),$(ROUTER_VERSION))

$(ECO_LANE_BUILD)/eco.odb: $(ECO_LANE_BUILD)/eco.hash
	$(call eco_lane_stage,eco_repair_func,ECO_MODE=func ECO_FROM=$(ECO_LANE_BUILD)/route.odb ECO_TO=$(ECO_LANE_BUILD)/eco_func.odb ECO_HOOK=$(ROUTER_ECO_HOOK) $(ROUTER_RUN) eco/flow/common/repair.tcl)
	$(call eco_drc_free,$(ECO_LANE_BUILD)/reports/eco_func_drc.rpt)
	$(call eco_lane_stage,eco_repair_shift,ECO_MODE=shift ECO_FROM=$(ECO_LANE_BUILD)/eco_func.odb ECO_TO=$@ ECO_HOOK=$(ROUTER_ECO_HOOK) $(ROUTER_RUN) eco/flow/common/repair.tcl)
	$(call eco_drc_free,$(ECO_LANE_BUILD)/reports/eco_shift_drc.rpt)

$(ECO_LANE_BUILD)/final.hash: $(ECO_LANE_BUILD)/eco.odb eco-hashes
	$(call stage_hash,$< eco/flow/common/finish.tcl eco/flow/common/slack.tcl $(eco_lane_flow),$(ROUTER_VERSION))

$(ECO_LANE_BUILD)/final.odb: $(ECO_LANE_BUILD)/final.hash
	$(call eco_lane_stage,eco_finish,$(ROUTER_RUN) eco/flow/common/finish.tcl)
	$(call eco_lane_stage,eco_slack_func,ECO_MODE=func $(ROUTER_RUN) eco/flow/common/slack.tcl)
	$(call eco_lane_stage,eco_slack_shift,ECO_MODE=shift $(ROUTER_RUN) eco/flow/common/slack.tcl)

eco_lane_groups := $(foreach unit,plane_writer walker gather_scheduler tap_aligner interpolator,spare_$(unit)_0 spare_$(unit)_1)

$(ECO_LANE_BUILD)/reports/eco_summary.txt: $(ECO_LANE_BUILD)/final.odb eco/flow/common/summary.py
	$(call eco_lane_stage,eco_summary,python3 eco/flow/common/summary.py --base $(LANE_BUILD)/final.def --final $(ECO_LANE_BUILD)/final.def \
	  --groups $(eco_lane_groups) --slack $(ECO_LANE_BUILD)/reports/final_slack_func.txt $(ECO_LANE_BUILD)/reports/final_slack_shift.txt --out $@)

$(ECO_LANE_BUILD)/final.gds: $(ECO_LANE_BUILD)/final.odb flow/common/stream.py
	$(call eco_lane_stage,gds,$(STREAM_PYTHON) flow/common/stream.py --def $(ECO_LANE_BUILD)/final.def --top dsr_lane \
	  --tech $(kit_platform)/sg13g2.lyt --lef $(lane_lef) --gds $(lane_gds) --out $@)

$(ECO_LANE_BUILD)/fill.hash: $(ECO_LANE_BUILD)/final.gds eco-hashes
	$(call stage_hash,$< flow/common/fill.py flow/dsr_lane/fill.tcl $(kit_fill_rules),$(STREAM_VERSION))

$(ECO_LANE_BUILD)/filled.gds: $(ECO_LANE_BUILD)/fill.hash
	$(call eco_lane_stage,fill,$(STREAM_PYTHON) flow/common/fill.py --gds $(ECO_LANE_BUILD)/final.gds --top dsr_lane \
	  --settings flow/dsr_lane/fill.tcl --stripe-bands --threads $(FILL_THREADS) --out $@)

$(ECO_LANE_BUILD)/final.png: $(ECO_LANE_BUILD)/final.odb flow/dsr_lane/picture.tcl
	$(call eco_lane_stage,final_picture,PICTURE_DEF=$(ECO_LANE_BUILD)/final.def PICTURE=$@ $(LANE_PICTURE_RUN) flow/dsr_lane/picture.tcl)

# the top reads the new lane through views of its own, one session a corner, as the release's views
eco-lane-views: $(eco_top_views)

$(ECO_TOP_VIEWS)/views.hash: $(ECO_LANE_BUILD)/final.odb eco-hashes
	$(call stage_hash,$< constraints/dsr_lane/func.sdc /opt/signoff/sdc.tcl flow/isabela_dsr/lane_views.tcl flow/isabela_dsr/config.tcl flow/common/platform.tcl flow/common/rc.tcl,$(ROUTER_VERSION))

$(ECO_TOP_VIEWS)/dsr_lane_%.lib: $(ECO_TOP_VIEWS)/views.hash
	$(call eco_top_stage,views_$*,VIEW_CORNER=$* LANE_DB=$(ECO_LANE_BUILD)/final.odb $(ROUTER_RUN) flow/isabela_dsr/lane_views.tcl)
	@test -s $@ || { echo "eco-lane-views: $@ was not written" >&2; exit 1; }

$(ECO_TOP_VIEWS)/dsr_lane.lef: $(ECO_TOP_VIEWS)/dsr_lane_slow.lib
	@test -s $@ || { echo "eco-lane-views: $@ was not written" >&2; exit 1; }
