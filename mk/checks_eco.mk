ECO_LANE_BUILD ?= build/eco/dsr_lane
ECO_TOP_BUILD ?= build/eco/isabela_dsr
ECO_CHECKS_BUILD ?= build/checks11
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: revision-ties revision-ties-bad base-layers-record base-layers base-layers-bad

# the REVISION field from its tie cells, in the routed top

REVISION_KIT ?= 1
REVISION_METAL ?= 0
REVISION_TIES_DEF ?= $(ECO_TOP_BUILD)/final.def
# patch: the read cells of release 1.1's ECO; synthesized: a top laid out from RTL with the wrapper
REVISION_READER ?= patch
eco_ties = $(ECO_CHECKS_BUILD)/revision_ties

# $(call eco_ties_run,LOG,DEF[,METAL]) passes on exit 0 and a PASS line
eco_ties_run = python3 checks/revision_ties.py --def $(2) --kit $(REVISION_KIT) --metal $(or $(3),$(REVISION_METAL)) \
  --reader $(REVISION_READER) > $(1) 2>&1; \
  status=$$?; cat $(1); test $$status -eq 0 && grep -q '^PASS revision ties' $(1)

revision-ties:
	@mkdir -p $(eco_ties)
	@$(call check_require,$(REVISION_TIES_DEF))
	@$(call check_identify,$(REVISION_TIES_DEF))
	@$(call eco_ties_run,$(eco_ties)/top.log,$(REVISION_TIES_DEF))

# the top without the pair of METAL bit 2, and the top against another METAL, after a sample block of
# 1.1's ties (METAL 0) has passed
eco_ties_bad = $(eco_ties)/bad
eco_ties_pair = metal2
eco_ties_sample = tests/cases/revision_ties/tie_block.def
# the top held to a METAL value that its ties do not give
eco_ties_other_metal = $(shell expr $(REVISION_METAL) + 1)

revision-ties-bad:
	@mkdir -p $(eco_ties_bad)
	@$(call check_require,$(REVISION_TIES_DEF))
	@{ $(call eco_ties_run,$(eco_ties_bad)/sample.log,$(eco_ties_sample),0); } > /dev/null \
	  || { echo "$@: the check failed the sample block, see $(eco_ties_bad)/sample.log" >&2; exit 1; }
	@python3 tests/cases/revision_ties/remove_pair.py --def $(REVISION_TIES_DEF) --pair $(eco_ties_pair) \
	  --out $(eco_ties_bad)/removed_pair.def
	@{ $(call eco_ties_run,$(eco_ties_bad)/removed_pair.log,$(eco_ties_bad)/removed_pair.def); } > /dev/null \
	  && { echo "$@: the check passed the top without the pair $(eco_ties_pair)"; exit 1; }; \
	missed=0; \
	for side in high low; do \
	  $(call check_expect,removed_pair $$side,^FAIL $(eco_ties_pair): u_register_file.u_revision_code.u_$(eco_ties_pair)_$$side is missing,cat $(eco_ties_bad)/removed_pair.log); \
	done; \
	$(call check_expect,other_metal,^FAIL METAL: reads 0x$(REVISION_METAL)$(check_comma) expected 0x$(eco_ties_other_metal),$(call eco_ties_run,$(eco_ties_bad)/other_metal.log,$(REVISION_TIES_DEF),$(eco_ties_other_metal))); \
	test $$missed -eq 0

# checksums of the layers below Metal1 of both levels, against the release record

BASE_LAYERS_RECORD ?= runs/base_layers.csv
eco_base = $(ECO_CHECKS_BUILD)/base_layers
eco_layer_table = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
# the layouts to judge; a release's own checks name theirs here and leave the build rules alone
LAYERS_LANE_GDS ?= $(ECO_LANE_BUILD)/filled.gds
LAYERS_TOP_GDS ?= $(ECO_TOP_BUILD)/filled.gds
eco_lane_gds = $(LAYERS_LANE_GDS)
eco_top_gds = $(LAYERS_TOP_GDS)

# $(call eco_base_run,LOG,LEVELS,ACTION) passes on exit 0 and a PASS line
eco_base_run = $(ECO_PYTHON) checks/base_layers.py --lyp $(eco_layer_table) $(addprefix --level ,$(2)) $(3) > $(1) 2>&1; \
  status=$$?; cat $(1); test $$status -eq 0 && grep -q '^PASS base layers' $(1)

base-layers-record:
	@mkdir -p $(eco_base) $(dir $(BASE_LAYERS_RECORD))
	@$(call check_require,$(eco_layer_table) $(eco_lane_gds) $(eco_top_gds))
	@$(call check_identify,$(eco_lane_gds) $(eco_top_gds))
	@$(call eco_base_run,$(eco_base)/record.log,dsr_lane=$(eco_lane_gds) isabela_dsr=$(eco_top_gds),--write $(BASE_LAYERS_RECORD))

base-layers:
	@mkdir -p $(eco_base)
	@$(call check_require,$(eco_layer_table) $(eco_lane_gds) $(eco_top_gds) $(BASE_LAYERS_RECORD))
	@$(call check_identify,$(eco_lane_gds) $(eco_top_gds) $(BASE_LAYERS_RECORD))
	@$(call eco_base_run,$(eco_base)/compare.log,dsr_lane=$(eco_lane_gds) isabela_dsr=$(eco_top_gds),--compare $(BASE_LAYERS_RECORD))

# A record of the built layouts, then the lane with one cell moved by a site, the lane cut short, a layer
# that is not drawn and the top left out. The site is the CoreSite step of the kit's rows.
eco_base_bad = $(eco_base)/bad
eco_base_cases = tests/cases/base_layers
eco_base_levels = dsr_lane=$(eco_lane_gds) isabela_dsr=$(eco_top_gds)
eco_site_width = 0.48

base-layers-bad:
	@mkdir -p $(eco_base_bad)
	@$(call check_require,$(eco_layer_table) $(eco_lane_gds) $(eco_top_gds))
	@{ $(call eco_base_run,$(eco_base_bad)/record.log,$(eco_base_levels),--write $(eco_base_bad)/record.csv); } > /dev/null \
	  || { echo "$@: no record of the built layouts, see $(eco_base_bad)/record.log" >&2; exit 1; }
	@{ $(call eco_base_run,$(eco_base_bad)/unchanged.log,$(eco_base_levels),--compare $(eco_base_bad)/record.csv); } > /dev/null \
	  || { echo "$@: the built layouts differ from their own record, see $(eco_base_bad)/unchanged.log" >&2; exit 1; }
	@$(ECO_PYTHON) $(eco_base_cases)/move_instance.py --gds $(eco_lane_gds) --top dsr_lane --step $(eco_site_width) \
	  --out $(eco_base_bad)/moved_instance.gds
	@head -c 1000000 $(eco_lane_gds) > $(eco_base_bad)/cut_short.gds
	@$(call check_edit,$(eco_base_cases)/missing_layer.sed,$(eco_base_bad)/record.csv,$(eco_base_bad)/missing_layer.csv)
	@missed=0; \
	$(call check_expect,moved_instance,^FAIL dsr_lane 1/0 Activ.drawing: checksum,$(call eco_base_run,$(eco_base_bad)/moved_instance.log,dsr_lane=$(eco_base_bad)/moved_instance.gds isabela_dsr=$(eco_top_gds),--compare $(eco_base_bad)/record.csv)); \
	$(call check_expect,cut_short,^FAIL dsr_lane: cannot read,$(call eco_base_run,$(eco_base_bad)/cut_short.log,dsr_lane=$(eco_base_bad)/cut_short.gds isabela_dsr=$(eco_top_gds),--compare $(eco_base_bad)/record.csv)); \
	$(call check_expect,missing_layer,^FAIL dsr_lane 7/0 nSD.drawing: in the record,$(call eco_base_run,$(eco_base_bad)/missing_layer.log,$(eco_base_levels),--compare $(eco_base_bad)/missing_layer.csv)); \
	$(call check_expect,missing_level,^FAIL isabela_dsr: in the record$(check_comma) but no layout,$(call eco_base_run,$(eco_base_bad)/missing_level.log,dsr_lane=$(eco_lane_gds),--compare $(eco_base_bad)/record.csv)); \
	test $$missed -eq 0
