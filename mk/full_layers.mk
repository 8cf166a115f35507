ECO_LANE_BUILD ?= build/eco/dsr_lane
ECO_TOP_BUILD ?= build/eco/isabela_dsr
ECO_CHECKS_BUILD ?= build/checks11
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: full-layers-record full-layers full-layers-bad

# checksums of every layer of both levels, against the release record

FULL_LAYERS_RECORD ?= runs/full_layers.csv
full_layers = $(ECO_CHECKS_BUILD)/full_layers
full_layers_table = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
LAYERS_LANE_GDS ?= $(ECO_LANE_BUILD)/filled.gds
LAYERS_TOP_GDS ?= $(ECO_TOP_BUILD)/filled.gds
full_layers_lane = $(LAYERS_LANE_GDS)
full_layers_top = $(LAYERS_TOP_GDS)
full_layers_levels = dsr_lane=$(full_layers_lane) isabela_dsr=$(full_layers_top)

# $(call full_layers_run,LOG,LEVELS,ACTION) passes on exit 0 and a PASS line
full_layers_run = timeout 900 $(ECO_PYTHON) checks/full_layers.py --lyp $(full_layers_table) $(addprefix --level ,$(2)) $(3) \
  > $(1) 2>&1; status=$$?; cat $(1); test $$status -eq 0 && grep -q '^PASS full layers' $(1)

full-layers-record:
	@mkdir -p $(full_layers) $(dir $(FULL_LAYERS_RECORD))
	@$(call check_require,$(full_layers_table) $(full_layers_lane) $(full_layers_top))
	@$(call check_identify,$(full_layers_lane) $(full_layers_top))
	@$(call full_layers_run,$(full_layers)/record.log,$(full_layers_levels),--write $(FULL_LAYERS_RECORD))

full-layers:
	@mkdir -p $(full_layers)
	@$(call check_require,$(full_layers_table) $(full_layers_lane) $(full_layers_top) $(FULL_LAYERS_RECORD))
	@$(call check_identify,$(full_layers_lane) $(full_layers_top) $(FULL_LAYERS_RECORD))
	@$(call full_layers_run,$(full_layers)/compare.log,$(full_layers_levels),--compare $(FULL_LAYERS_RECORD))

# A record of the built layouts, then the lane with one Metal2 wire moved by a grid step, the lane cut short,
# the lane with a second top cell, a drawn layer left out of the record, a layer recorded that is not drawn,
# and the top left out. The step is the kit's manufacturing grid.
full_layers_bad = $(full_layers)/bad
full_layers_cases = tests/cases/full_layers
full_layers_wire = 10/0
full_layers_grid = 0.005

full-layers-bad:
	@mkdir -p $(full_layers_bad)
	@$(call check_require,$(full_layers_table) $(full_layers_lane) $(full_layers_top))
	@{ $(call full_layers_run,$(full_layers_bad)/record.log,$(full_layers_levels),--write $(full_layers_bad)/record.csv); } > /dev/null \
	  || { echo "$@: no record of the built layouts, see $(full_layers_bad)/record.log" >&2; exit 1; }
	@{ $(call full_layers_run,$(full_layers_bad)/unchanged.log,$(full_layers_levels),--compare $(full_layers_bad)/record.csv); } > /dev/null \
	  || { echo "$@: the built layouts differ from their own record, see $(full_layers_bad)/unchanged.log" >&2; exit 1; }
	@timeout 300 $(ECO_PYTHON) $(full_layers_cases)/move_wire.py --gds $(full_layers_lane) --top dsr_lane \
	  --layer $(full_layers_wire) --step $(full_layers_grid) --out $(full_layers_bad)/moved_wire.gds
	@timeout 300 $(ECO_PYTHON) $(full_layers_cases)/add_top.py --gds $(full_layers_lane) --cell stray \
	  --out $(full_layers_bad)/second_top.gds
	@head -c 1000000 $(full_layers_lane) > $(full_layers_bad)/cut_short.gds
	@$(call check_edit,$(full_layers_cases)/missing_layer.sed,$(full_layers_bad)/record.csv,$(full_layers_bad)/missing_layer.csv)
	@$(call check_edit,$(full_layers_cases)/extra_layer.sed,$(full_layers_bad)/record.csv,$(full_layers_bad)/extra_layer.csv)
	@missed=0; \
	$(call check_expect,moved_wire,^FAIL dsr_lane 10/0 Metal2.drawing: checksum,$(call full_layers_run,$(full_layers_bad)/moved_wire.log,dsr_lane=$(full_layers_bad)/moved_wire.gds isabela_dsr=$(full_layers_top),--compare $(full_layers_bad)/record.csv)); \
	$(call check_expect,cut_short,^FAIL dsr_lane: cannot read,$(call full_layers_run,$(full_layers_bad)/cut_short.log,dsr_lane=$(full_layers_bad)/cut_short.gds isabela_dsr=$(full_layers_top),--compare $(full_layers_bad)/record.csv)); \
	$(call check_expect,second_top,^FAIL dsr_lane: .* has top cells besides dsr_lane: stray,$(call full_layers_run,$(full_layers_bad)/second_top.log,dsr_lane=$(full_layers_bad)/second_top.gds isabela_dsr=$(full_layers_top),--compare $(full_layers_bad)/record.csv)); \
	$(call check_expect,missing_layer,^FAIL dsr_lane 10/0 Metal2.drawing: drawn with [0-9]+ shapes$(check_comma) not in the record,$(call full_layers_run,$(full_layers_bad)/missing_layer.log,$(full_layers_levels),--compare $(full_layers_bad)/missing_layer.csv)); \
	$(call check_expect,extra_layer,^FAIL dsr_lane 134/0 TopMetal2.drawing: in the record,$(call full_layers_run,$(full_layers_bad)/extra_layer.log,$(full_layers_levels),--compare $(full_layers_bad)/extra_layer.csv)); \
	$(call check_expect,missing_level,^FAIL isabela_dsr: in the record$(check_comma) but no layout,$(call full_layers_run,$(full_layers_bad)/missing_level.log,dsr_lane=$(full_layers_lane),--compare $(full_layers_bad)/record.csv)); \
	test $$missed -eq 0
