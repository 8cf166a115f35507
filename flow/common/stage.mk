# scripts that every stage of both levels reads
common_flow := flow/common/platform.tcl flow/common/open.tcl flow/common/liberty.tcl flow/common/timing.tcl flow/common/rc.tcl

kit_platform := $(FLOW_HOME)/platforms/ihp-sg13g2
kit_sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
kit_fill_rules := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
STREAM_VERSION := $(shell $(STREAM_PYTHON) -c 'import klayout; print("klayout", klayout.__version__)' 2>/dev/null)

# a stage's hash file changes only with the content of its inputs or the tool's version,
# so stages rerun on content and not on file dates
define stage_hash
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# stage run, log and time, with the level, its build folder and environment first
define stage_run
	@mkdir -p $(2)/logs
	@echo "$(1) $(4)"
	@start=$$(date +%s.%N); \
	$(3) $(5) > $(2)/logs/$(4).log 2>&1 \
	  || { tail -n 30 $(2)/logs/$(4).log >&2; exit 1; }; \
	echo "$(4) $$start $$(date +%s.%N)" | awk '{ printf "%s %.1f\n", $$1, $$3 - $$2 }' >> $(2)/logs/times.txt
endef
