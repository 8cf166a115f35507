top_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef SYNTH_RUN
include $(top_root)/tools/tools.mk
endif
ifndef stage_run
include $(top_root)/flow/common/stage.mk
endif

TOP := isabela_dsr
TOP_BUILD ?= build/$(TOP)
TOP_VIEWS ?= $(TOP_BUILD)/views
TOP_SDC := constraints/$(TOP)/func.sdc constraints/$(TOP)/shift.sdc

# the lane's latest layout, the final one once it exists
LANE_VIEW_DB ?= $(firstword $(wildcard build/dsr_lane/final.odb) build/dsr_lane/placed.odb)

# the top's own units and wrappers, the lane being a block
top_units := isabela_dsr dsr_pixel_distribution dsr_geometry_setup dsr_register_port dsr_register_file dsr_voxel_alignment
top_wrappers := fifo_ram clock_gate clock_mux synchronizer reset_synchronizer
TOP_RTL ?= rtl/common/dsr_pkg.sv $(top_units:%=rtl/common/%.sv) $(top_wrappers:%=rtl/ihp/%.sv)

top_flow := $(common_flow) flow/$(TOP)/config.tcl $(TOP_SDC) /opt/signoff/sdc.tcl
top_views := $(TOP_VIEWS)/dsr_lane.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/dsr_lane_$(corner).lib)
top_env = PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(TOP_BUILD) DESIGN=$(TOP) BLOCK_VIEW_DIR=$(TOP_VIEWS) TMPDIR=/tmp

# pictures come from OpenROAD, which reads the DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

top_stage = $(call stage_run,$(TOP),$(TOP_BUILD),$(top_env),$(1),$(2))

.PHONY: lane-views synth-top floorplan-top place-top top-hashes
lane-views: $(top_views)
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.png

top-hashes:

# lane abstract and timing views, one session a corner
$(TOP_VIEWS)/views.hash: top-hashes
	@test -f $(LANE_VIEW_DB) || { echo "lane-views: no lane layout $(LANE_VIEW_DB)" >&2; exit 1; }
	$(call stage_hash,$(LANE_VIEW_DB) constraints/dsr_lane/func.sdc /opt/signoff/sdc.tcl flow/$(TOP)/lane_views.tcl flow/$(TOP)/config.tcl flow/common/platform.tcl flow/common/rc.tcl,$(ROUTER_VERSION))

$(TOP_VIEWS)/dsr_lane_%.lib: $(TOP_VIEWS)/views.hash
	$(call top_stage,views_$*,VIEW_CORNER=$* LANE_DB=$(LANE_VIEW_DB) $(ROUTER_RUN) flow/$(TOP)/lane_views.tcl)
	@test -s $@ || { echo "lane-views: $@ was not written" >&2; exit 1; }

$(TOP_VIEWS)/dsr_lane.lef: $(TOP_VIEWS)/dsr_lane_slow.lib
	@test -s $@ || { echo "lane-views: $@ was not written" >&2; exit 1; }

# synthesis with the lanes as black boxes
$(TOP_BUILD)/synth.hash: $(top_views) top-hashes
	$(call stage_hash,$(TOP_RTL) $(top_views) tools/synth.tcl $(top_flow),$(SYNTH_VERSION) $(strip $(TOP_RTL)))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.hash
	$(call top_stage,synth,OUT_DIR=$(TOP_BUILD) THREADS=$(SYNTH_THREADS) RTL_FILES="$(TOP_RTL)" SDC_FILE=constraints/$(TOP)/func.sdc $(SYNTH_RUN))
	@grep -q '^ *dsr_lane ' $@ || { echo "synth-top: the netlist holds no lane instance" >&2; exit 1; }

# floorplan, scan swap and power grid
$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/synth.v top-hashes
	$(call stage_hash,$< $(top_views) flow/common/tracks.tcl flow/$(TOP)/floorplan.tcl $(top_flow),$(ROUTER_VERSION))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.hash
	$(call top_stage,floorplan,$(ROUTER_RUN) flow/$(TOP)/floorplan.tcl)

$(TOP_BUILD)/scan.hash: $(TOP_BUILD)/floorplan.odb top-hashes
	$(call stage_hash,$< flow/common/scan.tcl flow/common/scan_swap.tcl $(top_flow),$(ROUTER_VERSION))

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.hash
	$(call top_stage,scan,$(ROUTER_RUN) flow/common/scan_swap.tcl)

$(TOP_BUILD)/pdn.hash: $(TOP_BUILD)/scan.odb top-hashes
	$(call stage_hash,$< flow/$(TOP)/pdn.tcl flow/dsr_lane/fill.tcl $(top_flow),$(ROUTER_VERSION))

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.hash
	$(call top_stage,pdn,$(ROUTER_RUN) flow/$(TOP)/pdn.tcl)

# global placement, chains, port buffers and repair
$(TOP_BUILD)/placed.hash: $(TOP_BUILD)/pdn.odb top-hashes
	$(call stage_hash,$< flow/common/scan.tcl flow/$(TOP)/place.tcl $(top_flow),$(ROUTER_VERSION))

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/placed.hash
	$(call top_stage,place,$(ROUTER_RUN) flow/$(TOP)/place.tcl)

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.odb flow/$(TOP)/picture.tcl
	$(call top_stage,picture,PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE=$@ $(PICTURE_RUN) flow/$(TOP)/picture.tcl)
	@test -s $@ || { echo "place-top: no picture written" >&2; exit 1; }

# clock tree, routing, fill and GDS
top_route_flow := $(top_flow) $(top_views) flow/common/route_config.tcl flow/$(TOP)/route_config.tcl
top_macros := RM_IHPSG13_2P_256x16_c2_bm_bist
TOP_LANE_GDS ?= build/dsr_lane/final.gds
top_lef := $(kit_platform)/lef/sg13g2_tech.lef $(kit_platform)/lef/sg13g2_stdcell.lef $(top_macros:%=$(kit_sram)/lef/%.lef) $(TOP_VIEWS)/dsr_lane.lef
top_gds := $(kit_platform)/gds/sg13g2_stdcell.gds $(top_macros:%=$(kit_sram)/gds/%.gds)

.PHONY: cts-top groute-top route-top gds-top
cts-top: $(TOP_BUILD)/cts.odb
groute-top: $(TOP_BUILD)/groute.odb
route-top: $(TOP_BUILD)/final.odb
gds-top: $(TOP_BUILD)/filled.gds $(TOP_BUILD)/final.png

$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/placed.odb top-hashes
	$(call stage_hash,$< flow/common/cts.tcl $(ROUTER_TREE_HOOK) $(top_route_flow),$(ROUTER_VERSION))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.hash
	$(call top_stage,cts,TREE_HOOK=$(ROUTER_TREE_HOOK) $(ROUTER_RUN) flow/common/cts.tcl)

$(TOP_BUILD)/groute.hash: $(TOP_BUILD)/cts.odb top-hashes
	$(call stage_hash,$< flow/common/groute.tcl $(top_route_flow),$(ROUTER_VERSION))

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.hash
	$(call top_stage,groute,$(ROUTER_RUN) flow/common/groute.tcl)

$(TOP_BUILD)/route.hash: $(TOP_BUILD)/groute.odb top-hashes
	$(call stage_hash,$< flow/common/route.tcl $(top_route_flow),$(ROUTER_VERSION))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.hash
	$(call top_stage,route,$(ROUTER_RUN) flow/common/route.tcl)
	@test ! -s $(TOP_BUILD)/reports/route_drc.rpt || { rm -f $@; echo "route-top: the router left violations, see $(TOP_BUILD)/reports/route_drc.rpt" >&2; exit 1; }

# repair on extracted wires, functional mode and then shift, which times scan enable
$(TOP_BUILD)/eco.hash: $(TOP_BUILD)/route.odb top-hashes
	$(call stage_hash,$< flow/common/eco.tcl $(ROUTER_ECO_HOOK) $(top_route_flow),$(ROUTER_VERSION))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.hash
	$(call top_stage,eco_func,ECO_MODE=func ECO_FROM=$(TOP_BUILD)/route.odb ECO_TO=$(TOP_BUILD)/eco_func.odb ECO_HOOK=$(ROUTER_ECO_HOOK) $(ROUTER_RUN) flow/common/eco.tcl)
	$(call top_stage,eco_shift,ECO_MODE=shift ECO_FROM=$(TOP_BUILD)/eco_func.odb ECO_TO=$@ ECO_HOOK=$(ROUTER_ECO_HOOK) $(ROUTER_RUN) flow/common/eco.tcl)
	@for mode in func shift; do \
	  test ! -s $(TOP_BUILD)/reports/eco_$${mode}_drc.rpt || { rm -f $@; echo "eco-top: the router left violations, see $(TOP_BUILD)/reports/eco_$${mode}_drc.rpt" >&2; exit 1; }; \
	done

$(TOP_BUILD)/final.hash: $(TOP_BUILD)/eco.odb top-hashes
	$(call stage_hash,$< flow/common/finish.tcl $(top_route_flow),$(ROUTER_VERSION))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.hash
	$(call top_stage,finish,$(ROUTER_RUN) flow/common/finish.tcl)

# the kit's cells and memories and the lane's own layout merged into the routed DEF; the lane's
# layout is read by content only, so that this rule never rebuilds the lane
$(TOP_BUILD)/gds.hash: $(TOP_BUILD)/final.odb top-hashes
	@test -f $(TOP_LANE_GDS) || { echo "gds-top: no lane layout $(TOP_LANE_GDS)" >&2; exit 1; }
	$(call stage_hash,$< $(TOP_LANE_GDS) $(TOP_VIEWS)/dsr_lane.lef flow/common/stream.py,$(STREAM_VERSION))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.hash
	$(call top_stage,gds,$(STREAM_PYTHON) flow/common/stream.py --def $(TOP_BUILD)/final.def --top $(TOP) \
	  --tech $(kit_platform)/sg13g2.lyt --lef $(top_lef) --gds $(top_gds) --block dsr_lane=$(TOP_LANE_GDS) --out $@)

# metal fill around the lanes, each lane's own fill taken from its filled layout, which is read by
# content only, as the lane's unfilled layout above
TOP_LANE_FILLED ?= build/dsr_lane/filled.gds
TOP_FILL_THREADS ?= 4

$(TOP_BUILD)/fill.hash: $(TOP_BUILD)/final.gds top-hashes
	@test -f $(TOP_LANE_FILLED) || { echo "fill-top: no filled lane layout $(TOP_LANE_FILLED)" >&2; exit 1; }
	$(call stage_hash,$< $(TOP_LANE_FILLED) flow/common/fill.py flow/dsr_lane/fill.tcl $(kit_fill_rules),$(STREAM_VERSION))

$(TOP_BUILD)/filled.gds: $(TOP_BUILD)/fill.hash
	$(call top_stage,fill,$(STREAM_PYTHON) flow/common/fill.py --gds $(TOP_BUILD)/final.gds --top $(TOP) \
	  --settings flow/dsr_lane/fill.tcl --block dsr_lane=$(TOP_LANE_FILLED) --threads $(TOP_FILL_THREADS) --out $@)

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/$(TOP)/picture.tcl
	$(call top_stage,final_picture,PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE=$@ $(PICTURE_RUN) flow/$(TOP)/picture.tcl)
	@test -s $@ || { echo "gds-top: no picture written" >&2; exit 1; }
