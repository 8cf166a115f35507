# Release 1.1's top: the functional ECO on the routed 1.0 top. Make read this file with the files of
# mk/ up to commit 1e66c5d; release 1.3 lays the top out anew and no longer needs it.
.PHONY: eco-top
eco-top: eco-lane eco-lane-views $(ECO_TOP_BUILD)/filled.gds $(ECO_TOP_BUILD)/final.png $(ECO_TOP_BUILD)/reports/eco_summary.txt

# top: the revision patch, spare groups, routing of the edited nets, repair, fillers
$(ECO_TOP_BUILD)/patch.hash: $(eco_top_views) eco-hashes
	@test -f $(eco_top_base) || { echo "eco-top: no release 1.0 top $(eco_top_base)" >&2; exit 1; }
	$(call stage_hash,$(eco_top_base) $(eco_top_views) eco/flow/isabela_dsr/patch.tcl eco/flow/common/spare_cells.tcl $(eco_top_flow),$(ROUTER_VERSION))

$(ECO_TOP_BUILD)/patch.odb: $(ECO_TOP_BUILD)/patch.hash
	$(call eco_top_stage,eco_patch,ECO_BASE=$(eco_top_base) $(ROUTER_RUN) eco/flow/isabela_dsr/patch.tcl)

$(ECO_TOP_BUILD)/spares.hash: $(ECO_TOP_BUILD)/patch.odb eco-hashes
	$(call stage_hash,$< eco/flow/isabela_dsr/spares.tcl eco/flow/common/spare_cells.tcl rtl/common/dsr_pixel_distribution.sv $(eco_top_flow),$(ROUTER_VERSION))

$(ECO_TOP_BUILD)/spares.odb: $(ECO_TOP_BUILD)/spares.hash
	$(call eco_top_stage,eco_spares,$(ROUTER_RUN) eco/flow/isabela_dsr/spares.tcl)

$(ECO_TOP_BUILD)/route.hash: $(ECO_TOP_BUILD)/spares.odb eco-hashes
	$(call stage_hash,$< eco/flow/common/route.tcl $(eco_top_flow),$(ROUTER_VERSION))

$(ECO_TOP_BUILD)/route.odb: $(ECO_TOP_BUILD)/route.hash
	$(call eco_top_stage,eco_route,ECO_FROM=$(ECO_TOP_BUILD)/spares.odb ECO_TO=$@ $(ROUTER_RUN) eco/flow/common/route.tcl)
	$(call eco_drc_free,$(ECO_TOP_BUILD)/reports/eco_route_drc.rpt)

$(ECO_TOP_BUILD)/eco.hash: $(ECO_TOP_BUILD)/route.odb eco-hashes
	$(call stage_hash,$< eco/flow/common/repair.tcl $(ROUTER_ECO_HOOK) $(eco_top_flow),$(ROUTER_VERSION))

$(ECO_TOP_BUILD)/eco.odb: $(ECO_TOP_BUILD)/eco.hash
	$(call eco_top_stage,eco_repair_func,ECO_MODE=func ECO_FROM=$(ECO_TOP_BUILD)/route.odb ECO_TO=$(ECO_TOP_BUILD)/eco_func.odb ECO_HOOK=$(ROUTER_ECO_HOOK) $(ROUTER_RUN) eco/flow/common/repair.tcl)
	$(call eco_drc_free,$(ECO_TOP_BUILD)/reports/eco_func_drc.rpt)
	$(call eco_top_stage,eco_repair_shift,ECO_MODE=shift ECO_FROM=$(ECO_TOP_BUILD)/eco_func.odb ECO_TO=$@ ECO_HOOK=$(ROUTER_ECO_HOOK) $(ROUTER_RUN) eco/flow/common/repair.tcl)
	$(call eco_drc_free,$(ECO_TOP_BUILD)/reports/eco_shift_drc.rpt)

$(ECO_TOP_BUILD)/final.hash: $(ECO_TOP_BUILD)/eco.odb eco-hashes
	$(call stage_hash,$< eco/flow/common/finish.tcl eco/flow/common/slack.tcl $(eco_top_flow),$(ROUTER_VERSION))

$(ECO_TOP_BUILD)/final.odb: $(ECO_TOP_BUILD)/final.hash
	$(call eco_top_stage,eco_finish,$(ROUTER_RUN) eco/flow/common/finish.tcl)
	$(call eco_top_stage,eco_slack_func,ECO_MODE=func $(ROUTER_RUN) eco/flow/common/slack.tcl)
	$(call eco_top_stage,eco_slack_shift,ECO_MODE=shift $(ROUTER_RUN) eco/flow/common/slack.tcl)

eco_top_groups := $(foreach place,camera fifo_west fifo_east registers output,spare_$(place)_0)
eco_top_patch := u_register_file.revision_* u_register_file.u_revision_code.*

$(ECO_TOP_BUILD)/reports/eco_summary.txt: $(ECO_TOP_BUILD)/final.odb eco/flow/common/summary.py
	$(call eco_top_stage,eco_summary,python3 eco/flow/common/summary.py --base $(TOP_BUILD)/final.def --final $(ECO_TOP_BUILD)/final.def \
	  --groups $(eco_top_groups) --patch $(eco_top_patch) --slack $(ECO_TOP_BUILD)/reports/final_slack_func.txt $(ECO_TOP_BUILD)/reports/final_slack_shift.txt --out $@)

# the kit's cells and memories and the new lane merged into the routed DEF; the lane's layouts are read
# by content only, as in the release's own rules
eco_top_lef = $(kit_platform)/lef/sg13g2_tech.lef $(kit_platform)/lef/sg13g2_stdcell.lef $(top_macros:%=$(kit_sram)/lef/%.lef) $(ECO_TOP_VIEWS)/dsr_lane.lef

$(ECO_TOP_BUILD)/gds.hash: $(ECO_TOP_BUILD)/final.odb eco-hashes
	@test -f $(ECO_LANE_BUILD)/final.gds || { echo "eco-top: no lane layout $(ECO_LANE_BUILD)/final.gds" >&2; exit 1; }
	$(call stage_hash,$< $(ECO_LANE_BUILD)/final.gds $(ECO_TOP_VIEWS)/dsr_lane.lef flow/common/stream.py,$(STREAM_VERSION))

$(ECO_TOP_BUILD)/final.gds: $(ECO_TOP_BUILD)/gds.hash
	$(call eco_top_stage,gds,$(STREAM_PYTHON) flow/common/stream.py --def $(ECO_TOP_BUILD)/final.def --top isabela_dsr \
	  --tech $(kit_platform)/sg13g2.lyt --lef $(eco_top_lef) --gds $(top_gds) --block dsr_lane=$(ECO_LANE_BUILD)/final.gds --out $@)

$(ECO_TOP_BUILD)/fill.hash: $(ECO_TOP_BUILD)/final.gds eco-hashes
	@test -f $(ECO_LANE_BUILD)/filled.gds || { echo "eco-top: no filled lane layout $(ECO_LANE_BUILD)/filled.gds" >&2; exit 1; }
	$(call stage_hash,$< $(ECO_LANE_BUILD)/filled.gds flow/common/fill.py flow/dsr_lane/fill.tcl $(kit_fill_rules),$(STREAM_VERSION))

$(ECO_TOP_BUILD)/filled.gds: $(ECO_TOP_BUILD)/fill.hash
	$(call eco_top_stage,fill,$(STREAM_PYTHON) flow/common/fill.py --gds $(ECO_TOP_BUILD)/final.gds --top isabela_dsr \
	  --settings flow/dsr_lane/fill.tcl --block dsr_lane=$(ECO_LANE_BUILD)/filled.gds --threads $(TOP_FILL_THREADS) --out $@)

$(ECO_TOP_BUILD)/final.png: $(ECO_TOP_BUILD)/final.odb flow/isabela_dsr/picture.tcl
	$(call eco_top_stage,final_picture,PICTURE_DEF=$(ECO_TOP_BUILD)/final.def PICTURE=$@ $(PICTURE_RUN) flow/isabela_dsr/picture.tcl)
	@test -s $@ || { echo "eco-top: no picture written" >&2; exit 1; }
