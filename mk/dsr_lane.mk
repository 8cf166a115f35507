lane_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef SYNTH_RUN
include $(lane_root)/tools/tools.mk
endif
ifndef stage_run
include $(lane_root)/flow/common/stage.mk
endif

LANE := dsr_lane
LANE_BUILD ?= build/$(LANE)
LANE_SDC := constraints/$(LANE)/func.sdc constraints/$(LANE)/shift.sdc

# sources from the design description when it exists, else the package, the units and the wrappers
lane_json := designs/$(LANE).json
ifneq ($(wildcard $(lane_json)),)
LANE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(lane_json))
else
lane_common = $(wildcard rtl/common/*.sv)
LANE_RTL ?= $(filter %_pkg.sv,$(lane_common)) $(filter-out %_pkg.sv,$(lane_common)) $(wildcard rtl/ihp/*.sv)
endif

lane_flow := $(common_flow) flow/$(LANE)/config.tcl $(LANE_SDC) /opt/signoff/sdc.tcl
lane_env = PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(LANE_BUILD) DESIGN=$(LANE) TMPDIR=/tmp

lane_stage = $(call stage_run,$(LANE),$(LANE_BUILD),$(lane_env),$(1),$(2))

.PHONY: synth-lane floorplan-lane place-lane check-lane check-lane-bad lane-hashes
synth-lane: $(LANE_BUILD)/synth.v
floorplan-lane: $(LANE_BUILD)/pdn.odb
place-lane: $(LANE_BUILD)/placed.odb

lane-hashes:

$(LANE_BUILD)/synth.hash: lane-hashes
	$(call stage_hash,$(LANE_RTL) tools/synth.tcl $(lane_flow),$(SYNTH_VERSION) $(strip $(LANE_RTL)))

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.hash
	@test -n "$(filter-out rtl/ihp/%,$(LANE_RTL))" || { echo "synth-lane: no lane sources" >&2; exit 1; }
	$(call lane_stage,synth,OUT_DIR=$(LANE_BUILD) THREADS=$(SYNTH_THREADS) RTL_FILES="$(LANE_RTL)" SDC_FILE=constraints/$(LANE)/func.sdc $(SYNTH_RUN))

$(LANE_BUILD)/floorplan.hash: $(LANE_BUILD)/synth.v lane-hashes
	$(call stage_hash,$< flow/common/tracks.tcl flow/$(LANE)/floorplan.tcl $(lane_flow),$(ROUTER_VERSION))

$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/floorplan.hash
	$(call lane_stage,floorplan,$(ROUTER_RUN) flow/$(LANE)/floorplan.tcl)

$(LANE_BUILD)/scan.hash: $(LANE_BUILD)/floorplan.odb lane-hashes
	$(call stage_hash,$< flow/common/scan.tcl flow/common/scan_swap.tcl $(lane_flow),$(ROUTER_VERSION))

$(LANE_BUILD)/scan.odb: $(LANE_BUILD)/scan.hash
	$(call lane_stage,scan,$(ROUTER_RUN) flow/common/scan_swap.tcl)

$(LANE_BUILD)/pdn.hash: $(LANE_BUILD)/scan.odb lane-hashes
	$(call stage_hash,$< flow/$(LANE)/pdn.tcl $(lane_flow),$(ROUTER_VERSION))

$(LANE_BUILD)/pdn.odb: $(LANE_BUILD)/pdn.hash
	$(call lane_stage,pdn,$(ROUTER_RUN) flow/$(LANE)/pdn.tcl)

$(LANE_BUILD)/placed.hash: $(LANE_BUILD)/pdn.odb lane-hashes
	$(call stage_hash,$< flow/common/scan.tcl flow/$(LANE)/place.tcl $(lane_flow),$(ROUTER_VERSION))

$(LANE_BUILD)/placed.odb: $(LANE_BUILD)/placed.hash
	$(call lane_stage,place,$(ROUTER_RUN) flow/$(LANE)/place.tcl)

# floorplan and scan targets
lane_check = PROJECT_ROOT=$(CURDIR) DESIGN=$(LANE) $(ROUTER_RUN) flow/check_floorplan.tcl

lane_results = grep -E '^(PASS|FAIL|NOTE|[0-9]+ passed)'

check-lane: $(LANE_BUILD)/placed.odb
	@mkdir -p $(LANE_BUILD)/checks
	@for stage in floorplan placed; do \
	  def=$(LANE_BUILD)/pdn.def; test $$stage = floorplan || def=$(LANE_BUILD)/placed.def; \
	  echo "$(LANE) $$stage: $$def"; \
	  CHECK_STAGE=$$stage CHECK_DEF=$$def $(lane_check) > $(LANE_BUILD)/checks/$$stage.log 2>&1; \
	  status=$$?; $(lane_results) $(LANE_BUILD)/checks/$$stage.log; \
	  test $$status -eq 0 || exit 1; \
	done

# the check must reject a lane with faults put in by hand
lane_bad_case := tests/cases/lane_floorplan_faults
check-lane-bad: $(LANE_BUILD)/placed.odb
	@mkdir -p $(LANE_BUILD)/bad
	@echo "$(LANE) faults: $(lane_bad_case)"
	@$(lane_env) BAD_DEF=$(LANE_BUILD)/bad/placed.def $(ROUTER_RUN) $(lane_bad_case)/faults.tcl > $(LANE_BUILD)/bad/faults.log 2>&1 \
	  || { tail -n 20 $(LANE_BUILD)/bad/faults.log >&2; exit 1; }
	@CHECK_STAGE=placed CHECK_DEF=$(LANE_BUILD)/bad/placed.def $(lane_check) > $(LANE_BUILD)/bad/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(LANE_BUILD)/bad/check.log; \
	  test $$status -eq 1 || { echo "check-lane-bad: the check passed a lane with faults" >&2; exit 1; }
	@while read -r item; do \
	  grep -q "^FAIL $$item:" $(LANE_BUILD)/bad/check.log || { echo "check-lane-bad: $$item was not caught" >&2; exit 1; }; \
	done < $(lane_bad_case)/expected.txt
	@echo "check-lane-bad: the check failed the faulty lane on every expected item"

# clock tree, routing, GDS and views
lane_route_flow := $(lane_flow) flow/common/route_config.tcl flow/$(LANE)/route_config.tcl
lane_macros := RM_IHPSG13_2P_1024x32_c2_bm_bist
lane_lef := $(kit_platform)/lef/sg13g2_tech.lef $(kit_platform)/lef/sg13g2_stdcell.lef $(lane_macros:%=$(kit_sram)/lef/%.lef)
lane_gds := $(kit_platform)/gds/sg13g2_stdcell.gds $(lane_macros:%=$(kit_sram)/gds/%.gds)

# pictures come from OpenROAD, which reads the DEF; with its gui for the heat map, so a time limit guards the session
LANE_PICTURE_RUN = QT_QPA_PLATFORM=offscreen timeout -k 10 600 openroad -gui -no_init -no_splash -threads $(ROUTER_THREADS)

.PHONY: cts-lane groute-lane route-lane gds-lane views-lane
cts-lane: $(LANE_BUILD)/cts.odb
groute-lane: $(LANE_BUILD)/groute.odb $(LANE_BUILD)/groute.png
route-lane: $(LANE_BUILD)/final.odb
gds-lane: $(LANE_BUILD)/filled.gds $(LANE_BUILD)/final.png

$(LANE_BUILD)/cts.hash: $(LANE_BUILD)/placed.odb lane-hashes
	$(call stage_hash,$< flow/common/cts.tcl $(ROUTER_TREE_HOOK) $(lane_route_flow),$(ROUTER_VERSION))

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/cts.hash
	$(call lane_stage,cts,TREE_HOOK=$(ROUTER_TREE_HOOK) $(ROUTER_RUN) flow/common/cts.tcl)

$(LANE_BUILD)/groute.hash: $(LANE_BUILD)/cts.odb lane-hashes
	$(call stage_hash,$< flow/common/groute.tcl $(lane_route_flow),$(ROUTER_VERSION))

$(LANE_BUILD)/groute.odb: $(LANE_BUILD)/groute.hash
	$(call lane_stage,groute,$(ROUTER_RUN) flow/common/groute.tcl)

$(LANE_BUILD)/groute.png: $(LANE_BUILD)/groute.odb flow/$(LANE)/picture.tcl
	$(call lane_stage,groute_picture,PICTURE_DEF=$(LANE_BUILD)/groute.def PICTURE=$@ PICTURE_CONGESTION=$(LANE_BUILD)/reports/groute_congestion.rpt $(LANE_PICTURE_RUN) flow/$(LANE)/picture.tcl)

$(LANE_BUILD)/route.hash: $(LANE_BUILD)/groute.odb lane-hashes
	$(call stage_hash,$< flow/common/route.tcl $(lane_route_flow),$(ROUTER_VERSION))

$(LANE_BUILD)/route.odb: $(LANE_BUILD)/route.hash
	$(call lane_stage,route,$(ROUTER_RUN) flow/common/route.tcl)
	@test ! -s $(LANE_BUILD)/reports/route_drc.rpt || { rm -f $@; echo "route-lane: the router left violations, see $(LANE_BUILD)/reports/route_drc.rpt" >&2; exit 1; }

# repair on extracted wires, functional mode and then shift, which times scan enable
$(LANE_BUILD)/eco.hash: $(LANE_BUILD)/route.odb lane-hashes
	$(call stage_hash,$< flow/common/eco.tcl $(ROUTER_ECO_HOOK) $(lane_route_flow),$(ROUTER_VERSION))

$(LANE_BUILD)/eco.odb: $(LANE_BUILD)/eco.hash
	$(call lane_stage,eco_func,ECO_MODE=func ECO_FROM=$(LANE_BUILD)/route.odb ECO_TO=$(LANE_BUILD)/eco_func.odb ECO_HOOK=$(ROUTER_ECO_HOOK) $(ROUTER_RUN) flow/common/eco.tcl)
	$(call lane_stage,eco_shift,ECO_MODE=shift ECO_FROM=$(LANE_BUILD)/eco_func.odb ECO_TO=$@ ECO_HOOK=$(ROUTER_ECO_HOOK) $(ROUTER_RUN) flow/common/eco.tcl)
	@for mode in func shift; do \
	  test ! -s $(LANE_BUILD)/reports/eco_$${mode}_drc.rpt || { rm -f $@; echo "eco-lane: the router left violations, see $(LANE_BUILD)/reports/eco_$${mode}_drc.rpt" >&2; exit 1; }; \
	done

$(LANE_BUILD)/final.hash: $(LANE_BUILD)/eco.odb lane-hashes
	$(call stage_hash,$< flow/common/finish.tcl $(lane_route_flow),$(ROUTER_VERSION))

$(LANE_BUILD)/final.odb: $(LANE_BUILD)/final.hash
	$(call lane_stage,finish,$(ROUTER_RUN) flow/common/finish.tcl)

# the kit's cell and bank layouts merged into the routed DEF
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.odb flow/common/stream.py
	$(call lane_stage,gds,$(STREAM_PYTHON) flow/common/stream.py --def $(LANE_BUILD)/final.def --top $(LANE) \
	  --tech $(kit_platform)/sg13g2.lyt --lef $(lane_lef) --gds $(lane_gds) --out $@)

# metal fill, with bands kept free for the top's topmetal2 stripes
FILL_THREADS ?= 4

$(LANE_BUILD)/fill.hash: $(LANE_BUILD)/final.gds lane-hashes
	$(call stage_hash,$< flow/common/fill.py flow/$(LANE)/fill.tcl $(kit_fill_rules),$(STREAM_VERSION))

$(LANE_BUILD)/filled.gds: $(LANE_BUILD)/fill.hash
	$(call lane_stage,fill,$(STREAM_PYTHON) flow/common/fill.py --gds $(LANE_BUILD)/final.gds --top $(LANE) \
	  --settings flow/$(LANE)/fill.tcl --stripe-bands --threads $(FILL_THREADS) --out $@)

$(LANE_BUILD)/final.png: $(LANE_BUILD)/final.odb flow/$(LANE)/picture.tcl
	$(call lane_stage,final_picture,PICTURE_DEF=$(LANE_BUILD)/final.def PICTURE=$@ $(LANE_PICTURE_RUN) flow/$(LANE)/picture.tcl)

# views for the top, one session a corner, from the top's own rule
views-lane: $(LANE_BUILD)/final.odb
	@$(MAKE) --no-print-directory lane-views LANE_VIEW_DB=$(LANE_BUILD)/final.odb
