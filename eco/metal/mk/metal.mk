metal_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef SYNTH_RUN
include $(metal_root)/tools/tools.mk
endif
ifndef stage_run
include $(metal_root)/flow/common/stage.mk
endif

# A metal-only change on the routed 1.1 top, which moves REVISION bit 8 (METAL bit 0) to its tie-high cell.
# It qualifies the metal-only path and is no release: release 1.1 stays as built.
ECO_LANE_BUILD ?= build/eco/dsr_lane
ECO_TOP_BUILD ?= build/eco/isabela_dsr
ECO_SIGNOFF ?= build/signoff/eco
METAL_BUILD ?= build/metal/isabela_dsr
METAL_SIGNOFF ?= build/signoff/metal
METAL_CHECKS ?= build/own_checks_metal

metal_base := $(ECO_TOP_BUILD)/final.odb
metal_views := $(ECO_TOP_BUILD)/views
metal_flow := $(common_flow) flow/common/route_config.tcl /opt/signoff/sdc.tcl flow/isabela_dsr/config.tcl \
  flow/isabela_dsr/route_config.tcl constraints/isabela_dsr/func.sdc constraints/isabela_dsr/shift.sdc \
  $(metal_views)/dsr_lane.lef $(foreach corner,slow typ fast,$(metal_views)/dsr_lane_$(corner).lib)
metal_env = PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(METAL_BUILD) DESIGN=isabela_dsr BLOCK_VIEW_DIR=$(metal_views) TMPDIR=/tmp
metal_stage = $(call stage_run,isabela_dsr,$(METAL_BUILD),$(metal_env),$(1),$(2))

.PHONY: metal-top metal-hashes reference-metal signoff-metal own-checks-metal metal
metal-top: $(METAL_BUILD)/filled.gds $(METAL_BUILD)/final.png $(METAL_BUILD)/reports/metal_nets.txt $(METAL_BUILD)/reports/metal_masks.txt
metal-hashes:

# the bit's net moved to the tie-high cell, its wire removed
$(METAL_BUILD)/edit.hash: metal-hashes
	@test -f $(metal_base) || { echo "metal-top: no routed 1.1 top $(metal_base), run make eco-top" >&2; exit 1; }
	$(call stage_hash,$(metal_base) eco/metal/flow/edit.tcl $(metal_flow),$(ROUTER_VERSION))

$(METAL_BUILD)/edit.odb: $(METAL_BUILD)/edit.hash
	$(call metal_stage,metal_edit,METAL_BASE=$(metal_base) $(ROUTER_RUN) eco/metal/flow/edit.tcl)

# the router takes the net without wires, and moves neighbours only where it needs their room
$(METAL_BUILD)/route.hash: $(METAL_BUILD)/edit.odb metal-hashes
	$(call stage_hash,$< eco/flow/common/route.tcl $(metal_flow),$(ROUTER_VERSION))

$(METAL_BUILD)/route.odb: $(METAL_BUILD)/route.hash
	$(call metal_stage,metal_route,ECO_FROM=$(METAL_BUILD)/edit.odb ECO_TO=$@ $(ROUTER_RUN) eco/flow/common/route.tcl)
	@test ! -s $(METAL_BUILD)/reports/eco_route_drc.rpt || { rm -f $@; echo "metal-top: the router left violations" >&2; exit 1; }

$(METAL_BUILD)/final.hash: $(METAL_BUILD)/route.odb metal-hashes
	$(call stage_hash,$< eco/metal/flow/finish.tcl eco/flow/common/slack.tcl $(metal_flow),$(ROUTER_VERSION))

$(METAL_BUILD)/final.odb: $(METAL_BUILD)/final.hash
	$(call metal_stage,metal_finish,$(ROUTER_RUN) eco/metal/flow/finish.tcl)
	$(call metal_stage,metal_slack_func,ECO_MODE=func $(ROUTER_RUN) eco/flow/common/slack.tcl)
	$(call metal_stage,metal_slack_shift,ECO_MODE=shift $(ROUTER_RUN) eco/flow/common/slack.tcl)

# the nets whose wires differ from 1.1's, and the wire and vias of each layer before and after
$(METAL_BUILD)/reports/metal_nets.txt: $(METAL_BUILD)/final.odb eco/metal/flow/compare.py
	$(call metal_stage,metal_compare,python3 eco/metal/flow/compare.py --before $(ECO_TOP_BUILD)/final.def \
	  --after $(METAL_BUILD)/final.def --nets $@ --layers $(METAL_BUILD)/reports/metal_layers.txt)

# The layers of the filled GDS that differ from 1.1's record are the masks that the change needs. A metal-only
# change may differ only at the top, in Metal1 to Metal4, Via1 to Via3 and their fill, and must differ somewhere.
metal_mask_layers := ^isabela_dsr [0-9]+/[0-9]+ (Metal[1-4]|Via[1-3])[.](drawing|filler):
metal_mask_names := Metal1 to Metal4, Via1 to Via3 and their fill

# $(call metal_masks_judge,COMPARISON LOG,REPORT) lists each differing layer as mask or outside
metal_masks_judge = grep -qE '^(PASS|FAIL) full layers: ' $(1) || { cat $(1); echo "$@: the layer comparison did not finish" >&2; exit 1; }; \
  awk -v allowed='$(metal_mask_layers)' \
    '/^FAIL full layers: / { next } \
     /^FAIL / { layer = substr($$0, 6); if (layer ~ allowed) { print "mask " layer; masks++ } else { print "outside " layer; outside++ }; next } \
     END { if (outside) printf "FAIL masks: %d layers differ from the 1.1 record outside $(metal_mask_names)\n", outside; \
       else if (!masks) print "FAIL masks: no layer differs from the 1.1 record"; \
       else printf "PASS masks: %d layers differ from the 1.1 record, all in $(metal_mask_names)\n", masks; \
       exit (outside || !masks) }' $(1) > $(2); \
  status=$$?; cat $(2); test $$status -eq 0

$(METAL_BUILD)/reports/metal_masks.txt: $(METAL_BUILD)/filled.gds checks/full_layers.py runs/full_layers.csv
	@mkdir -p $(@D)
	@timeout 900 $(STREAM_PYTHON) checks/full_layers.py --lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --level dsr_lane=$(ECO_LANE_BUILD)/filled.gds --level isabela_dsr=$< --compare runs/full_layers.csv > $@.log 2>&1; \
	  $(call metal_masks_judge,$@.log,$@) || { rm -f $@; exit 1; }

# the 1.1 lane and the kit's cells merged into the DEF, and fill made again on every layer
metal_lef = $(kit_platform)/lef/sg13g2_tech.lef $(kit_platform)/lef/sg13g2_stdcell.lef $(top_macros:%=$(kit_sram)/lef/%.lef) $(metal_views)/dsr_lane.lef

$(METAL_BUILD)/gds.hash: $(METAL_BUILD)/final.odb metal-hashes
	@test -f $(ECO_LANE_BUILD)/final.gds || { echo "metal-top: no lane layout $(ECO_LANE_BUILD)/final.gds" >&2; exit 1; }
	$(call stage_hash,$< $(ECO_LANE_BUILD)/final.gds $(metal_views)/dsr_lane.lef flow/common/stream.py,$(STREAM_VERSION))

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/gds.hash
	$(call metal_stage,gds,$(STREAM_PYTHON) flow/common/stream.py --def $(METAL_BUILD)/final.def --top isabela_dsr \
	  --tech $(kit_platform)/sg13g2.lyt --lef $(metal_lef) --gds $(top_gds) --block dsr_lane=$(ECO_LANE_BUILD)/final.gds --out $@)

$(METAL_BUILD)/fill.hash: $(METAL_BUILD)/final.gds metal-hashes
	@test -f $(ECO_LANE_BUILD)/filled.gds || { echo "metal-top: no filled lane layout $(ECO_LANE_BUILD)/filled.gds" >&2; exit 1; }
	$(call stage_hash,$< $(ECO_LANE_BUILD)/filled.gds flow/common/fill.py flow/dsr_lane/fill.tcl $(kit_fill_rules),$(STREAM_VERSION))

$(METAL_BUILD)/filled.gds: $(METAL_BUILD)/fill.hash
	$(call metal_stage,fill,$(STREAM_PYTHON) flow/common/fill.py --gds $(METAL_BUILD)/final.gds --top isabela_dsr \
	  --settings flow/dsr_lane/fill.tcl --block dsr_lane=$(ECO_LANE_BUILD)/filled.gds --threads $(TOP_FILL_THREADS) --out $@)

$(METAL_BUILD)/final.png: $(METAL_BUILD)/final.odb flow/isabela_dsr/picture.tcl
	$(call metal_stage,final_picture,PICTURE_DEF=$(METAL_BUILD)/final.def PICTURE=$@ $(PICTURE_RUN) flow/isabela_dsr/picture.tcl)
	@test -s $@ || { echo "metal-top: no picture written" >&2; exit 1; }

# the 1.1 RTL with METAL 1, as the reference for sign-off's equivalence
metal_top_rtl = $(subst eco/rtl/ihp/revision_code.sv,eco/metal/rtl/ihp/revision_code.sv,$(eco_top_rtl))
reference-metal: $(METAL_BUILD)/synth.v

$(METAL_BUILD)/synth.hash: $(top_views) metal-hashes
	$(call stage_hash,$(metal_top_rtl) $(top_views) tools/synth.tcl $(top_flow),$(SYNTH_VERSION) $(strip $(metal_top_rtl)))

$(METAL_BUILD)/synth.v: $(METAL_BUILD)/synth.hash
	$(call stage_run,$(TOP),$(METAL_BUILD),PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(METAL_BUILD) DESIGN=$(TOP) BLOCK_VIEW_DIR=$(TOP_VIEWS) TMPDIR=/tmp,reference,OUT_DIR=$(METAL_BUILD) THREADS=$(SYNTH_THREADS) RTL_FILES="$(metal_top_rtl)" SDC_FILE=constraints/$(TOP)/func.sdc $(SYNTH_RUN))
	@test $$(grep -cE '^ *sg13g2_tie(hi|lo) u_(kit|metal)[0-3]_(high|low) ' $@) -eq 16 || { echo "reference-metal: the revision wrapper lost tie cells" >&2; exit 1; }

# Sign-off of the changed top. The lanes are 1.1's, so their sign-off is 1.1's (make signoff first).
signoff-metal: metal-top reference-metal
	@test -s $(ECO_SIGNOFF)/dsr_lane/report.json || { echo "signoff-metal: no 1.1 lane sign-off in $(ECO_SIGNOFF)/dsr_lane, run make signoff" >&2; exit 1; }
	@mkdir -p $(METAL_SIGNOFF)
	$(call signoff_whole,eco/metal/signoff/isabela_dsr.toml,$(METAL_SIGNOFF)/isabela_dsr)

# the changed top's own checks: ties, base layers against 1.1's record, flat timing on its sign-off's extraction,
# cycle match of its routed netlist with the sky130 reference of the 1.1 RTL
metal_check_vars = CHECKS_BUILD=$(METAL_CHECKS) ECO_CHECKS_BUILD=$(METAL_CHECKS) \
  REVISION_METAL=1 REVISION_TIES_DEF=$(METAL_BUILD)/final.def LAYERS_TOP_GDS=$(METAL_BUILD)/filled.gds \
  CHECK_SIGNOFF=$(METAL_SIGNOFF) CHECK_LANE_SIGNOFF=$(ECO_SIGNOFF)/dsr_lane CHECK_TOP_SYNTH=$(METAL_BUILD)/synth.v CHECK_TOP_ROUTED=$(METAL_BUILD)/final.v \
  CHECK_LANE_SYNTH=$(LANE_BUILD)/synth.v CHECK_LANE_ROUTED=$(ECO_LANE_BUILD)/final.v \
  CHECK_TOP_DEF=$(METAL_BUILD)/final.def CHECK_LANE_DEF=$(ECO_LANE_BUILD)/final.def \
  CHECK_TOP_SPEF=$(METAL_BUILD)/final.spef CHECK_LANE_SPEF=$(ECO_LANE_BUILD)/final.spef \
  CHECK_TOP_VIEWS=$(metal_views) CHECK_RTL="$(subst eco/rtl/ihp/revision_code.sv,eco/metal/rtl/ihp/revision_code.sv,$(eco_rtl))" \
  SKY130_REFERENCE_DIR=build/eco/sky130_reference SKY130_REFERENCE_RTL="$(eco_sky130_rtl)"
metal_own_checks := revision-ties base-layers flat-timing cycle-match

own-checks-metal: reference-metal metal-top
	@$(MAKE) --no-print-directory own-checks $(metal_check_vars) own_checks="$(metal_own_checks)"

# the whole qualification, run T7
metal: signoff-metal
	$(MAKE) own-checks-metal

# the bit's net and its rerouted neighbour, in 1.1 and after the change, side by side
METAL_PICTURE_AREA ?= 1497 868 1525 932
METAL_PICTURE_NETS ?= u_register_file.revision_metal*0* net3718
metal_picture_run = QT_QPA_PLATFORM=offscreen timeout -k 10 600 openroad -gui -no_init -no_splash -threads 4

.PHONY: pictures-metal
pictures-metal: doc/images/isabela_dsr_metal_zoom.png

$(METAL_BUILD)/pictures/%.png: eco/metal/flow/picture.tcl $(METAL_BUILD)/final.def
	$(call stage_run,isabela_dsr,$(@D),PROJECT_ROOT=$(CURDIR) DESIGN=isabela_dsr BLOCK_VIEW_DIR=$(metal_views) TMPDIR=/tmp,picture_$*,PICTURE_DEF=$(if $(filter before,$*),$(ECO_TOP_BUILD),$(METAL_BUILD))/final.def PICTURE=$@ PICTURE_AREA="$(METAL_PICTURE_AREA)" PICTURE_NETS="$(METAL_PICTURE_NETS)" $(metal_picture_run) eco/metal/flow/picture.tcl)
	@test -s $@ || { echo "pictures-metal: no picture $@" >&2; exit 1; }

doc/images/isabela_dsr_metal_zoom.png: $(METAL_BUILD)/pictures/before.png $(METAL_BUILD)/pictures/after.png
	convert \( $< -resize 320x -gravity north -background white -splice 0x20 -font DejaVu-Sans -pointsize 13 -annotate +0+3 'release 1.1' \) \
	  \( $(word 2,$^) -resize 320x -gravity north -background white -splice 0x20 -font DejaVu-Sans -pointsize 13 -annotate +0+3 'run T7' \) \
	  +append -strip -colors 64 $@
