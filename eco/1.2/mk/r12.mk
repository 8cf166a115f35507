# release 1.2: the 1.1 RTL with the pixel distribution's release rule changed and METAL 1 on IHP
r12_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# eco/1.2/design.json names the patched copy by this path
R12_RTL_DIR := build/r12/rtl
r12_pixel := $(R12_RTL_DIR)/dsr_pixel_distribution.sv
r12_patch := eco/1.2/rtl/dsr_pixel_distribution.patch

# the 1.1 lists are set in release.mk, which make reads after this file
r12_swap = $(subst rtl/common/dsr_pixel_distribution.sv,$(r12_pixel),$(subst eco/rtl/ihp/revision_code.sv,eco/metal/rtl/ihp/revision_code.sv,$(1)))
r12_rtl = $(call r12_swap,$(eco_rtl))
r12_top_rtl = $(call r12_swap,$(eco_top_rtl))

.PHONY: rtl-1.2 r12-rtl-copy

rtl-1.2: $(r12_pixel)

# the copy is written again only when its content changes
$(r12_pixel): r12-rtl-copy
r12-rtl-copy:
	@mkdir -p $(R12_RTL_DIR)
	@new=$(r12_pixel).$$$$.new; \
	patch -s -o - rtl/common/dsr_pixel_distribution.sv $(r12_patch) > $$new \
	  || { rm -f $$new; echo "rtl-1.2: $(r12_patch) does not apply" >&2; exit 1; }; \
	grep -q 'assign release_held = hold_state == HOLD_CREDIT && (close_held ? &credit' $$new \
	  || { rm -f $$new; echo "rtl-1.2: the patched copy lacks the 1.2 release rule" >&2; exit 1; }; \
	if cmp -s $$new $(r12_pixel); then rm -f $$new; else mv $$new $(r12_pixel); fi

ifndef SYNTH_RUN
include $(r12_root)/tools/tools.mk
endif
ifndef stage_run
include $(r12_root)/flow/common/stage.mk
endif

# Release 1.2 changes the routed 1.1 top in metal alone. Two spare cells of the group at the west FIFO
# stack give the release rule first_forward | close_held, and METAL bit 0 moves to its tie-high cell.
# The lanes are 1.1's.
ECO_LANE_BUILD ?= build/eco/dsr_lane
ECO_TOP_BUILD ?= build/eco/isabela_dsr
R12_BUILD ?= build/r12/isabela_dsr
R12_SIGNOFF ?= build/signoff/r12
R12_CHECKS ?= build/own_checks_r12
R12_LAYERS_RECORD ?= runs/full_layers_1.2.csv

# the routed 1.1 top that the change starts from
R12_BASE_BUILD ?= $(ECO_TOP_BUILD)
r12_base = $(R12_BASE_BUILD)/final.odb
r12_views = $(R12_BASE_BUILD)/views
r12_flow = $(common_flow) flow/common/route_config.tcl /opt/signoff/sdc.tcl flow/isabela_dsr/config.tcl \
  flow/isabela_dsr/route_config.tcl constraints/isabela_dsr/func.sdc constraints/isabela_dsr/shift.sdc \
  $(r12_views)/dsr_lane.lef $(foreach corner,slow typ fast,$(r12_views)/dsr_lane_$(corner).lib)
r12_env = PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(R12_BUILD) DESIGN=isabela_dsr BLOCK_VIEW_DIR=$(r12_views) TMPDIR=/tmp
r12_stage = $(call stage_run,isabela_dsr,$(R12_BUILD),$(r12_env),$(1),$(2))

.PHONY: top-1.2 r12-hashes reference-1.2 new-paths-1.2-bad masks-1.2-bad signoff-1.2-lane signoff-1.2-top own-checks-1.2 own-checks-1.2-layout \
  full-layers-record-1.2 full-layers-1.2 pictures-1.2
top-1.2: $(R12_BUILD)/filled.gds $(R12_BUILD)/reports/r12_nets.txt $(R12_BUILD)/reports/new_paths.txt \
  $(R12_BUILD)/reports/r12_masks.txt
r12-hashes:

# the patch and the bit's move, by query on the routed 1.1 top, with the changed nets' wires removed
$(R12_BUILD)/edit.hash: r12-hashes
	@test -f $(r12_base) || { echo "top-1.2: no routed 1.1 top $(r12_base), run make eco-top" >&2; exit 1; }
	$(call stage_hash,$(r12_base) eco/1.2/flow/edit.tcl $(r12_flow),$(ROUTER_VERSION))

$(R12_BUILD)/edit.odb: $(R12_BUILD)/edit.hash
	$(call r12_stage,r12_edit,R12_BASE=$(r12_base) $(ROUTER_RUN) eco/1.2/flow/edit.tcl)

# the changed nets routed in an incremental session, with no marker and no antenna violation
# no new cell, and every cell as placed in the routed 1.1 top, whose DEF the stage reads
$(R12_BUILD)/route.hash: $(R12_BUILD)/edit.odb r12-hashes
	$(call stage_hash,$< $(R12_BASE_BUILD)/final.def eco/1.2/flow/route.tcl $(r12_flow),$(ROUTER_VERSION))

$(R12_BUILD)/route.odb: $(R12_BUILD)/route.hash
	$(call r12_stage,r12_route,R12_BASE=$(r12_base) ECO_FROM=$(R12_BUILD)/edit.odb ECO_TO=$@ $(ROUTER_RUN) eco/1.2/flow/route.tcl)

$(R12_BUILD)/final.hash: $(R12_BUILD)/route.odb r12-hashes
	$(call stage_hash,$< eco/metal/flow/finish.tcl eco/flow/common/slack.tcl $(r12_flow),$(ROUTER_VERSION))

$(R12_BUILD)/final.odb: $(R12_BUILD)/final.hash
	$(call r12_stage,r12_finish,$(ROUTER_RUN) eco/metal/flow/finish.tcl)
	$(call r12_stage,r12_slack_func,ECO_MODE=func $(ROUTER_RUN) eco/flow/common/slack.tcl)
	$(call r12_stage,r12_slack_shift,ECO_MODE=shift $(ROUTER_RUN) eco/flow/common/slack.tcl)

# Nets whose wires differ from 1.1's, and the wire and vias of each layer. The nets that the router moved
# are those rerouted that the edit did not change.
$(R12_BUILD)/reports/r12_nets.txt: $(R12_BUILD)/final.odb eco/metal/flow/compare.py
	$(call r12_stage,r12_compare,python3 eco/metal/flow/compare.py --before $(R12_BASE_BUILD)/final.def \
	  --after $(R12_BUILD)/final.def --nets $@ --layers $(R12_BUILD)/reports/r12_layers.txt)
	@awk 'NR == FNR { edited[$$1]; next } /^[a-z]/ { part = $$1 } part == "rerouted:" && /^  / && !($$1 in edited) { print $$1 }' \
	  $(R12_BUILD)/reports/r12_changed_nets.txt $@ > $(R12_BUILD)/reports/r12_moved.txt
	@echo "top-1.2: the router moved $$(wc -l < $(R12_BUILD)/reports/r12_moved.txt) nets besides the edited ones"
	@cat $(R12_BUILD)/reports/r12_moved.txt

# the patch's paths and the camera ports at both corners in both modes, and the changed nets against the
# data edge bound at slow
r12_slew_bound = 0.9
r12_paths = PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_SLEW_BOUND=$(3) PATHS_NETS=$(R12_BUILD)/reports/r12_changed_nets.txt \
  $(ROUTER_RUN) eco/1.2/flow/new_paths.tcl
r12_paths_logs = $(foreach mode,func shift,$(foreach corner,slow fast,$(R12_BUILD)/logs/new_paths_$(mode)_$(corner).log))

$(R12_BUILD)/reports/new_paths.txt: $(R12_BUILD)/final.odb eco/1.2/flow/new_paths.tcl
	$(call r12_stage,new_paths_func_slow,$(call r12_paths,func,slow,$(r12_slew_bound)))
	$(call r12_stage,new_paths_func_fast,$(call r12_paths,func,fast,$(r12_slew_bound)))
	$(call r12_stage,new_paths_shift_slow,$(call r12_paths,shift,slow,$(r12_slew_bound)))
	$(call r12_stage,new_paths_shift_fast,$(call r12_paths,shift,fast,$(r12_slew_bound)))
	@grep -hE '^(NOTE|PASS|FAIL) ' $(r12_paths_logs) > $@
	@grep -E '^(PASS|FAIL) net ' $@

# a bound below every slew, and a net that the design lacks
r12_paths_bad = $(R12_CHECKS)/new_paths_bad

new-paths-1.2-bad:
	@mkdir -p $(r12_paths_bad)
	@$(call check_require,$(R12_BUILD)/final.odb $(R12_BUILD)/final.spef $(R12_BUILD)/reports/r12_changed_nets.txt)
	@{ cat $(R12_BUILD)/reports/r12_changed_nets.txt; echo u_pixel_distribution.no_such_net; } > $(r12_paths_bad)/missing_net.txt
	@missed=0; \
	$(call check_expect,low_bound,^FAIL net u_pixel_distribution.first_or_close func slow: .* slew 0\.[0-9]+ ns,$(r12_env) $(call r12_paths,func,slow,0.02)); \
	$(call check_expect,missing_net,^FAIL net u_pixel_distribution.no_such_net: not in the design,$(r12_env) \
	  $(subst $(R12_BUILD)/reports/r12_changed_nets.txt,$(r12_paths_bad)/missing_net.txt,$(call r12_paths,func,slow,$(r12_slew_bound)))); \
	test $$missed -eq 0

# the layers that differ from 1.1's record, which must be metal-only masks (metal_masks_judge in metal.mk)
$(R12_BUILD)/reports/r12_masks.txt: $(R12_BUILD)/filled.gds checks/full_layers.py runs/full_layers.csv
	@mkdir -p $(@D)
	@timeout 900 $(STREAM_PYTHON) checks/full_layers.py --lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --level dsr_lane=$(ECO_LANE_BUILD)/filled.gds --level isabela_dsr=$< --compare runs/full_layers.csv > $@.log 2>&1; \
	  $(call metal_masks_judge,$@.log,$@) || { rm -f $@; exit 1; }

# the comparison of 1.2 with a base layer changed, with the lane changed, and with nothing changed
r12_masks_bad = $(R12_CHECKS)/masks_bad

masks-1.2-bad:
	@mkdir -p $(r12_masks_bad)
	@$(call check_require,$(R12_BUILD)/reports/r12_masks.txt.log)
	@missed=0; \
	for case in base_layer lane_layer unchanged; do \
	  sed -f tests/cases/masks/$$case.sed $(R12_BUILD)/reports/r12_masks.txt.log > $(r12_masks_bad)/$$case.log || exit 1; \
	done; \
	$(call check_expect,base_layer,^FAIL masks: 1 layers differ from the 1.1 record outside,$(call metal_masks_judge,$(r12_masks_bad)/base_layer.log,$(r12_masks_bad)/base_layer.txt)); \
	$(call check_expect,lane_layer,^FAIL masks: 1 layers differ from the 1.1 record outside,$(call metal_masks_judge,$(r12_masks_bad)/lane_layer.log,$(r12_masks_bad)/lane_layer.txt)); \
	$(call check_expect,unchanged,^FAIL masks: no layer differs,$(call metal_masks_judge,$(r12_masks_bad)/unchanged.log,$(r12_masks_bad)/unchanged.txt)); \
	test $$missed -eq 0

# the 1.1 lane and the kit's cells merged into the DEF, and fill made again on every layer
r12_lef = $(kit_platform)/lef/sg13g2_tech.lef $(kit_platform)/lef/sg13g2_stdcell.lef $(top_macros:%=$(kit_sram)/lef/%.lef) \
  $(r12_views)/dsr_lane.lef

$(R12_BUILD)/gds.hash: $(R12_BUILD)/final.odb r12-hashes
	@test -f $(ECO_LANE_BUILD)/final.gds || { echo "top-1.2: no lane layout $(ECO_LANE_BUILD)/final.gds" >&2; exit 1; }
	$(call stage_hash,$< $(ECO_LANE_BUILD)/final.gds $(r12_views)/dsr_lane.lef flow/common/stream.py,$(STREAM_VERSION))

$(R12_BUILD)/final.gds: $(R12_BUILD)/gds.hash
	$(call r12_stage,gds,$(STREAM_PYTHON) flow/common/stream.py --def $(R12_BUILD)/final.def --top isabela_dsr \
	  --tech $(kit_platform)/sg13g2.lyt --lef $(r12_lef) --gds $(top_gds) --block dsr_lane=$(ECO_LANE_BUILD)/final.gds --out $@)

$(R12_BUILD)/fill.hash: $(R12_BUILD)/final.gds r12-hashes
	@test -f $(ECO_LANE_BUILD)/filled.gds || { echo "top-1.2: no filled lane layout $(ECO_LANE_BUILD)/filled.gds" >&2; exit 1; }
	$(call stage_hash,$< $(ECO_LANE_BUILD)/filled.gds flow/common/fill.py flow/dsr_lane/fill.tcl $(kit_fill_rules),$(STREAM_VERSION))

$(R12_BUILD)/filled.gds: $(R12_BUILD)/fill.hash
	$(call r12_stage,fill,$(STREAM_PYTHON) flow/common/fill.py --gds $(R12_BUILD)/final.gds --top isabela_dsr \
	  --settings flow/dsr_lane/fill.tcl --block dsr_lane=$(ECO_LANE_BUILD)/filled.gds --threads $(TOP_FILL_THREADS) --out $@)

# the 1.2 RTL synthesized as the reference for sign-off's equivalence
reference-1.2: $(R12_BUILD)/synth.v

$(R12_BUILD)/synth.hash: $(r12_pixel) $(top_views) r12-hashes
	$(call stage_hash,$(r12_top_rtl) $(top_views) tools/synth.tcl $(top_flow),$(SYNTH_VERSION) $(strip $(r12_top_rtl)))

$(R12_BUILD)/synth.v: $(R12_BUILD)/synth.hash
	$(call stage_run,$(TOP),$(R12_BUILD),PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(R12_BUILD) DESIGN=$(TOP) BLOCK_VIEW_DIR=$(TOP_VIEWS) TMPDIR=/tmp,reference,OUT_DIR=$(R12_BUILD) THREADS=$(SYNTH_THREADS) RTL_FILES="$(r12_top_rtl)" SDC_FILE=constraints/$(TOP)/func.sdc $(SYNTH_RUN))
	@test $$(grep -cE '^ *sg13g2_tie(hi|lo) u_(kit|metal)[0-3]_(high|low) ' $@) -eq 16 || { echo "reference-1.2: the revision wrapper lost tie cells" >&2; exit 1; }

# Whole sign-off of both levels. The lane is 1.1's layout signed off under 1.2, and the top's levels check
# reads that run, so the lane goes first.
signoff-1.2-lane: gds-lane eco-lane
	@mkdir -p $(R12_SIGNOFF)
	$(call signoff_whole,eco/1.2/signoff/dsr_lane.toml,$(R12_SIGNOFF)/dsr_lane)

signoff-1.2-top: signoff-1.2-lane views-lane gds-top eco-top top-1.2 reference-1.2
	$(call signoff_whole,eco/1.2/signoff/isabela_dsr.toml,$(R12_SIGNOFF)/isabela_dsr)

# own checks of 1.2: ties with METAL 1, base layers against 1.1's record, flat timing on 1.2's sign-off
# extraction, cycle match with the sky130 reference of 1.1 and every layer against 1.2's record
r12_check_vars = CHECKS_BUILD=$(R12_CHECKS) ECO_CHECKS_BUILD=$(R12_CHECKS) \
  REVISION_METAL=1 REVISION_TIES_DEF=$(R12_BUILD)/final.def LAYERS_TOP_GDS=$(R12_BUILD)/filled.gds CHECK_SIGNOFF=$(R12_SIGNOFF) \
  CHECK_TOP_SYNTH=$(R12_BUILD)/synth.v CHECK_TOP_ROUTED=$(R12_BUILD)/final.v \
  CHECK_LANE_SYNTH=$(LANE_BUILD)/synth.v CHECK_LANE_ROUTED=$(ECO_LANE_BUILD)/final.v \
  CHECK_TOP_DEF=$(R12_BUILD)/final.def CHECK_LANE_DEF=$(ECO_LANE_BUILD)/final.def \
  CHECK_TOP_SPEF=$(R12_BUILD)/final.spef CHECK_LANE_SPEF=$(ECO_LANE_BUILD)/final.spef \
  CHECK_TOP_VIEWS=$(r12_views) CHECK_RTL="$(r12_rtl)" \
  SKY130_REFERENCE_DIR=build/eco/sky130_reference SKY130_REFERENCE_RTL="$(eco_sky130_rtl)" \
  FULL_LAYERS_RECORD=$(R12_LAYERS_RECORD)
r12_own_checks := revision-ties base-layers flat-timing cycle-match full-layers new-paths-1.2-bad route-1.2-bad masks-1.2-bad

own-checks-1.2-layout: reference-1.2 top-1.2
	@$(MAKE) --no-print-directory own-checks $(r12_check_vars) own_checks="$(r12_own_checks)"

# The release's own checks are 1.1's on the 1.2 top with the checks above. The port-net report reads 1.0's
# route logs, 1.1's ECO logs and 1.2's incremental route.
r12_release_vars = $(eco_check_vars) $(r12_check_vars) CHECK_TOP_FILLED_GDS=$(R12_BUILD)/filled.gds \
  PORT_NETS_BUILD=$(R12_BUILD) PORT_NETS_VIEWS=$(r12_views) PORT_NETS_OUT=$(R12_CHECKS)/port_nets \
  PORT_NETS_ECO_LOGS="$(eco_port_logs) $(R12_BUILD)/logs/r12_route.log"
r12_release_checks = $(own_checks) revision-ties-bad base-layers-bad full-layers-bad port-nets port-nets-bad \
  $(filter-out $(own_checks),$(r12_own_checks)) $(r12_rtl_checks)

# the fix itself: the one-close bound on the 1.2 RTL with its bad inputs, 1.1's RTL among them, the
# queue_drained proof, and the testbench's sweep and release bound with theirs
r12_rtl_checks := model-formal model-formal-bad model-formal-lane3-bad model-formal-lane3-1.1-bad \
  model-formal-idle-1.1-bad model-formal-lane3-release-bad model-formal-lane3-wait-bad \
  model-formal-lane3-bench model-formal-lane3-bench-1.1-bad model-formal-bench-bad \
  model-formal-queue model-formal-queue-bad \
  bench-1.2-sweep-1.1 bench-1.2-sweep-bad bench-1.2-mutants-bad bench-1.2-bound-bad

own-checks-1.2: reference-1.2 top-1.2
	@$(MAKE) --no-print-directory own-checks $(r12_release_vars) own_checks="$(r12_release_checks)"

# every layer of both filled GDS, the lane's of 1.1 and the top's of 1.2
full-layers-record-1.2: top-1.2
	@$(MAKE) --no-print-directory full-layers-record $(r12_check_vars)

full-layers-1.2:
	@$(MAKE) --no-print-directory full-layers $(r12_check_vars)

# the two spare cells and the changed nets around them, in 1.1 and in 1.2, side by side
R12_PICTURE_AREA ?= 1296 1140 1384 1206
R12_PICTURE_NETS ?= u_pixel_distribution.first_or_close* u_pixel_distribution.first_forward u_pixel_distribution.close_held \
  spare_fifo_west_0_low_1 spare_fifo_west_0_low_2
R12_PICTURE_CELLS ?= spare_fifo_west_0_nor2_0 spare_fifo_west_0_inv_0
r12_picture_run = QT_QPA_PLATFORM=offscreen timeout -k 10 600 openroad -gui -no_init -no_splash -threads 4

pictures-1.2: doc/images/isabela_dsr_1.2_zoom.png

$(R12_BUILD)/pictures/%.png: eco/1.2/flow/picture.tcl $(R12_BUILD)/final.def
	$(call stage_run,isabela_dsr,$(@D),PROJECT_ROOT=$(CURDIR) DESIGN=isabela_dsr BLOCK_VIEW_DIR=$(r12_views) TMPDIR=/tmp,picture_$*,PICTURE_DEF=$(if $(filter before,$*),$(R12_BASE_BUILD),$(R12_BUILD))/final.def PICTURE=$@ PICTURE_AREA="$(R12_PICTURE_AREA)" PICTURE_NETS="$(R12_PICTURE_NETS)" PICTURE_CELLS="$(R12_PICTURE_CELLS)" $(r12_picture_run) eco/1.2/flow/picture.tcl)
	@test -s $@ || { echo "pictures-1.2: no picture $@" >&2; exit 1; }

doc/images/isabela_dsr_1.2_zoom.png: $(R12_BUILD)/pictures/before.png $(R12_BUILD)/pictures/after.png
	convert \( $< -resize 400x -gravity north -background white -splice 0x20 -font DejaVu-Sans -pointsize 13 -annotate +0+3 'release 1.1' \) \
	  \( $(word 2,$^) -resize 400x -gravity north -background white -splice 0x20 -font DejaVu-Sans -pointsize 13 -annotate +0+3 'release 1.2' \) \
	  +append -strip -colors 64 $@
