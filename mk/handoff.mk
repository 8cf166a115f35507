handoff_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef ROUTER_RUN
include $(handoff_root)/tools/tools.mk
endif

# hand-off views of both levels, from the layouts that sign-off judged
HANDOFF_DIR ?= build/handoff
HANDOFF_CONFIGS ?= release/1.3/signoff
HANDOFF_THREADS ?= 4
handoff_work := $(HANDOFF_DIR)/work
handoff_levels := dsr_lane isabela_dsr
handoff_corners := slow typ fast
handoff_modes := func shift
handoff_python := python3
handoff_blocks_isabela_dsr := dsr_lane
handoff_parent_dsr_lane := isabela_dsr
handoff_block_dir := $(HANDOFF_DIR)/$(handoff_blocks_isabela_dsr)

# the release is known by the folder of its sign-off configurations, and each has its own sky130 reference
handoff_release_signoff := 1.0
handoff_release_release/1.3/signoff := 1.3
HANDOFF_RELEASE ?= $(handoff_release_$(patsubst %/,%,$(HANDOFF_CONFIGS)))
handoff_sky130_dir_1.0 = $(SKY130_REFERENCE_DIR)
handoff_sky130_target_1.0 := sky130-reference

# the sky130 part keeps release 1.1's RTL, so 1.3 delivers 1.1's sky130 reference
handoff_sky130_dir_1.3 := build/eco/sky130_reference
handoff_sky130_target_1.3 := sky130-reference-eco

# each release's sign-off runs
handoff_reports_1.0 := build/signoff
handoff_reports_1.3 := build/signoff/r13
HANDOFF_REPORTS ?= $(handoff_reports_$(HANDOFF_RELEASE))

# each hand-off of a release has its own name, and 1.3 is issued only from layouts whose every layer equals its record
handoff_name_1.0 := release 1.0
handoff_name_1.3 := release 1.3
handoff_gate_1.3 := full-layers-1.3
HANDOFF_NAME ?= $(handoff_name_$(HANDOFF_RELEASE))

# The SPEF comes from OpenROAD's extractor, as in sign-off, because the router's own reads about 3% more wire
# capacitance on these layouts, which moved the top's port slacks by 55 ps.
HANDOFF_EXTRACT = timeout -k 10 900 openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_TIMER = timeout -k 10 900 sta -no_splash -threads $(HANDOFF_THREADS) -exit
handoff_router = timeout -k 10 900 $(ROUTER_RUN)
handoff_extract_version := $(shell openroad -version 2>/dev/null)
handoff_timer_version := $(shell sta -version 2>/dev/null)
handoff_rules := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# the kit's rules are nominal only, so max and min RC take 1.12 and 0.88 times their capacitance, as in sign-off
handoff_rc_scale_slow := 1.12
handoff_rc_scale_typ := 1.00
handoff_rc_scale_fast := 0.88

# the models of the top are held to flat timing at its ports within this
HANDOFF_MODEL_TOLERANCE_PS ?= 20

# $(call handoff_model_name,LEVEL,MODE,CORNER), where the func models keep their names of release 1.0
handoff_model_name = $(1)_$(if $(filter-out func,$(2)),$(2)_)$(3)
handoff_model_file = $(HANDOFF_DIR)/$(1)/$(call handoff_model_name,$(1),$(2),$(3)).lib

handoff_commit = $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- 2>/dev/null || echo +dirty)

define handoff_hash
	@test -n "$(strip $(1))" || { echo "$@: no inputs" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1) < /dev/null; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call handoff_stage,LEVEL,STAGE,COMMAND,OUTPUTS) runs, logs and times a stage, and records what it made
define handoff_stage
	@mkdir -p $(handoff_work)/$(1)/logs $(handoff_work)/records $(@D)
	@echo "handoff $(1) $(2)"
	@rm -f $(4)
	@start=$$(date +%s.%N); \
	( export PROJECT_ROOT=$(CURDIR) DESIGN=$(1) BLOCK_VIEW_DIR=$(handoff_block_dir) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	    HANDOFF_WORK=$(handoff_work)/$(1) TMPDIR=/tmp; $(3) ) > $(handoff_work)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(handoff_work)/$(1)/logs/$(2).log >&2; exit 1; }; \
	echo "$(1) $(2) $$start $$(date +%s.%N)" | awk '{ printf "%s %s %.1f\n", $$1, $$2, $$4 - $$3 }' >> $(handoff_work)/times.txt
	@for file in $(4); do test -s $$file || { echo "handoff $(1) $(2): $$file was not written" >&2; exit 1; }; done
	@commit=$(handoff_commit); for file in $(4); do echo "$$file $@ $$commit"; done > $(handoff_work)/records/$(1)_$(2).txt
endef

.PHONY: handoff handoff-hashes handoff-bad
handoff-hashes: $(handoff_gate_$(HANDOFF_RELEASE))
	@test -n "$(HANDOFF_RELEASE)" || { echo "handoff: no release is known by $(HANDOFF_CONFIGS), so set HANDOFF_RELEASE" >&2; exit 1; }
	@test -n "$(HANDOFF_NAME)" || { echo "handoff: release $(HANDOFF_RELEASE) has no hand-off name, so set HANDOFF_NAME" >&2; exit 1; }

# one level's layout, abstract, netlists and extraction
define handoff_level
handoff_gds_$(1) := $$(shell $(handoff_python) flow/handoff/signoff_files.py $(HANDOFF_CONFIGS)/$(1).toml gds)
handoff_def_$(1) := $$(shell $(handoff_python) flow/handoff/signoff_files.py $(HANDOFF_CONFIGS)/$(1).toml def)
handoff_db_$(1) = $$(basename $$(handoff_def_$(1))).odb
handoff_lef_source_$(1) := $$(if $$(handoff_parent_$(1)),$$(shell $(handoff_python) flow/handoff/signoff_files.py $(HANDOFF_CONFIGS)/$$(handoff_parent_$(1)).toml $(1).lef))
handoff_block_lefs_$(1) := $$(foreach block,$$(handoff_blocks_$(1)),$(HANDOFF_DIR)/$$(block)/$$(block).lef)
handoff_spefs_$(1) := $$(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/$(1)/$(1)_$$(corner).spef)
handoff_views_$(1) := $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_pg.v \
  $$(handoff_spefs_$(1)) $$(foreach mode,$(handoff_modes),$$(foreach corner,$(handoff_corners),$$(call handoff_model_file,$(1),$$(mode),$$(corner)))) \
  $$(foreach mode,$(handoff_modes),$$(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/$(1)/$(1)_$$(mode)_$$(corner).sdc))

# the GDS exactly as sign-off read it
$(handoff_work)/$(1)/gds.hash: handoff-hashes
	@test -n "$$(handoff_gds_$(1))" || { echo "handoff: $(HANDOFF_CONFIGS)/$(1).toml names no GDS" >&2; exit 1; }
	$$(call handoff_hash,$$(handoff_gds_$(1)),)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(handoff_work)/$(1)/gds.hash
	$$(call handoff_stage,$(1),gds,cp $$(handoff_gds_$(1)) $$@,$$@)

$(handoff_work)/$(1)/netlist.hash: handoff-hashes
	@test -n "$$(handoff_def_$(1))" || { echo "handoff: $(HANDOFF_CONFIGS)/$(1).toml names no DEF" >&2; exit 1; }
	$$(call handoff_hash,$$(handoff_db_$(1)) flow/handoff/netlist.tcl,$(ROUTER_VERSION))

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_pg.v &: $(handoff_work)/$(1)/netlist.hash
	$$(call handoff_stage,$(1),netlist,HANDOFF_DB=$$(handoff_db_$(1)) $(handoff_router) flow/handoff/netlist.tcl,$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_pg.v)

# a block's abstract is the one its parent was built and signed off with, the top's own is written here
$(handoff_work)/$(1)/abstract.hash: handoff-hashes
	@test -n "$$(handoff_def_$(1))" || { echo "handoff: $(HANDOFF_CONFIGS)/$(1).toml names no DEF" >&2; exit 1; }
	$$(call handoff_hash,$$(or $$(handoff_lef_source_$(1)),$$(handoff_db_$(1)) flow/handoff/abstract.tcl),$(ROUTER_VERSION))

$(HANDOFF_DIR)/$(1)/$(1).lef: $(handoff_work)/$(1)/abstract.hash
	$$(call handoff_stage,$(1),abstract,$$(if $$(handoff_lef_source_$(1)),cp $$(handoff_lef_source_$(1)) $$@,HANDOFF_DB=$$(handoff_db_$(1)) \
	  $(handoff_router) flow/handoff/abstract.tcl),$$@)

# nominal extraction of the DEF that sign-off read, scaled to each corner
$(handoff_work)/$(1)/extract.hash: $$(handoff_block_lefs_$(1)) handoff-hashes
	$$(call handoff_hash,$$(handoff_def_$(1)) $$(handoff_block_lefs_$(1)) $(handoff_rules) flow/handoff/extract.tcl flow/handoff/scale_spef.py \
	  flow/common/platform.tcl flow/$(1)/config.tcl,$(handoff_extract_version) $(foreach corner,$(handoff_corners),$(corner)=$(handoff_rc_scale_$(corner))))

$$(handoff_spefs_$(1)) &: $(handoff_work)/$(1)/extract.hash
	$$(call handoff_stage,$(1),extract,HANDOFF_DEF=$$(handoff_def_$(1)) HANDOFF_SPEF=$(handoff_work)/$(1)/$(1)_nominal.spef $(HANDOFF_EXTRACT) flow/handoff/extract.tcl \
	  $(foreach corner,$(handoff_corners),&& $(handoff_python) flow/handoff/scale_spef.py --spef $(handoff_work)/$(1)/$(1)_nominal.spef \
	    --scale $(handoff_rc_scale_$(corner)) --out $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef),$$(handoff_spefs_$(1)))
endef

# one level's timing model in one mode at one corner, from the constraints without their port drivers and over the
# blocks' models of the same mode, with the constraints' transition bound written onto its ports
define handoff_model
$(handoff_work)/$(1)/$(call handoff_model_name,model,$(2),$(3)).hash: $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
  $$(foreach block,$$(handoff_blocks_$(1)),$$(call handoff_model_file,$$(block),$(2),$(3))) handoff-hashes
	$$(call handoff_hash,$$(handoff_db_$(1)) $$(filter-out handoff-hashes,$$^) constraints/$(1)/$(2).sdc /opt/signoff/sdc.tcl \
	  flow/handoff/model.tcl flow/handoff/port_transition.py flow/handoff/timing.tcl flow/common/platform.tcl flow/$(1)/config.tcl,$(ROUTER_VERSION))

$(call handoff_model_file,$(1),$(2),$(3)): $(handoff_work)/$(1)/$(call handoff_model_name,model,$(2),$(3)).hash
	$$(call handoff_stage,$(1),$(call handoff_model_name,model,$(2),$(3)),HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DB=$$(handoff_db_$(1)) \
	  $(handoff_router) flow/handoff/model.tcl && $(handoff_python) flow/handoff/port_transition.py \
	  --model $(handoff_work)/$(1)/$$(@F) --bounds $(handoff_work)/$(1)/$$(basename $$(@F))_bounds.txt --out $$@,$$@)
endef

# one level's constraints in one mode at one corner, port budgets resolved against the built tree
define handoff_sdc
$(handoff_work)/$(1)/sdc_$(2)_$(3).hash: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
  $$(foreach block,$$(handoff_blocks_$(1)),$$(call handoff_model_file,$$(block),$(2),$(3))) handoff-hashes
	$$(call handoff_hash,$$(filter-out handoff-hashes,$$^) constraints/$(1)/$(2).sdc /opt/signoff/sdc.tcl flow/handoff/resolve_sdc.tcl \
	  flow/handoff/timing.tcl flow/common/platform.tcl flow/$(1)/config.tcl,$(handoff_timer_version))

$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(handoff_work)/$(1)/sdc_$(2)_$(3).hash
	$$(call handoff_stage,$(1),sdc_$(2)_$(3),HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) $(HANDOFF_TIMER) flow/handoff/resolve_sdc.tcl,$$@)
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_level,$(level))))
$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_model,$(level),$(mode),$(corner))))))
$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# the release's sky130 reference and the map table
handoff_sky130_dir = $(handoff_sky130_dir_$(HANDOFF_RELEASE))
handoff_sky130 = $(handoff_sky130_dir)/$(SKY130_REFERENCE_TOP).v $(addprefix $(handoff_sky130_dir)/,synth_results.txt synth_cells.txt synth_paths.txt)
handoff_reference := $(HANDOFF_DIR)/sky130_reference
handoff_shared := $(handoff_reference)/isabela_dsr.v $(addprefix $(handoff_reference)/,synth_results.txt synth_cells.txt synth_paths.txt) \
  $(HANDOFF_DIR)/memory_map.rst

$(handoff_work)/shared.hash: $(handoff_sky130_target_$(HANDOFF_RELEASE)) handoff-hashes
	$(call handoff_hash,$(handoff_sky130) doc/memory_map.rst,$(HANDOFF_RELEASE))

$(handoff_shared) &: $(handoff_work)/shared.hash
	$(call handoff_stage,shared,copy,mkdir -p $(handoff_reference) && cp $(handoff_sky130) $(handoff_reference)/ \
	  && cp doc/memory_map.rst $(HANDOFF_DIR)/,$(handoff_shared))

# read-back in fresh sessions of the router and the timer
define handoff_checks
$(handoff_work)/$(1)/readback.hash: $$(handoff_views_$(1)) $$(foreach block,$$(handoff_blocks_$(1)),$$(handoff_views_$$(block))) handoff-hashes
	$$(call handoff_hash,$$(filter-out handoff-hashes,$$^) checks/handoff_readback.tcl flow/handoff/timing.tcl flow/common/platform.tcl \
	  flow/$(1)/config.tcl,$(ROUTER_VERSION) $(handoff_timer_version))

# the GDS, the DEF and the blocks' abstracts are those sign-off read, and the SPEF matches its extraction
handoff_same_$(1) = $$(handoff_gds_$(1)) $(HANDOFF_DIR)/$(1)/$(1).gds $$(handoff_def_$(1)) $$(handoff_def_$(1)) \
  $$(foreach block,$$(handoff_blocks_$(1)),$$(handoff_lef_source_$$(block)) $(HANDOFF_DIR)/$$(block)/$$(block).lef)

$(handoff_work)/$(1)/signoff.hash: $(HANDOFF_DIR)/$(1)/$(1).gds $$(handoff_spefs_$(1)) $$(handoff_block_lefs_$(1)) handoff-hashes
	@test -f $(HANDOFF_REPORTS)/$(1)/report.json || { echo "handoff $(1): no sign-off report $(HANDOFF_REPORTS)/$(1)/report.json" >&2; exit 1; }
	$$(call handoff_hash,$$(sort $$(handoff_same_$(1))) $$(handoff_spefs_$(1)) $(HANDOFF_REPORTS)/$(1)/report.json checks/handoff_signoff.tcl,)

$(handoff_work)/$(1)/signoff.txt: $(handoff_work)/$(1)/signoff.hash
	@echo "handoff $(1) against sign-off"
	@tclsh checks/handoff_signoff.tcl $(HANDOFF_REPORTS)/$(1)/report.json --same $$(handoff_same_$(1)) --spef $$(handoff_spefs_$(1)) \
	  > $$@.new 2>&1; status=$$$$?; grep -E '^(PASS|FAIL)' $$@.new; \
	  test $$$$status -eq 0 && grep -q '^CHECK DONE 0 failed' $$@.new && mv $$@.new $$@
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_checks,$(level))))

# $(call handoff_session,LOG,SETTINGS AND COMMAND) passes on exit 0 with no failed item, and no warning or
# error outside the items
define handoff_session
log=$(1); env PROJECT_ROOT=$(CURDIR) BLOCK_VIEW_DIR=$(handoff_block_dir) TMPDIR=/tmp $(2) > $$log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL) ' $$log; \
  stray=$$(grep -iE 'warning|error' $$log | grep -vE '^(PASS|FAIL) '); \
  test -z "$$stray" || echo "FAIL $$log: $$(echo "$$stray" | head -n 1)"; \
  test $$status -eq 0 && test -z "$$stray" && grep -qE '^[0-9]+ passed, 0 failed$$' $$log || failed=1
endef

$(handoff_work)/%/readback.txt: $(handoff_work)/%/readback.hash
	@echo "handoff $* read-back"
	@mkdir -p $(handoff_work)/$*/readback
	@failed=0; settings="READBACK_DESIGN=$* READBACK_VIEWS=$(HANDOFF_DIR)/$*"; \
	{ $(call handoff_session,$(handoff_work)/$*/readback/views_router.log,$$settings READBACK_MODE=func READBACK_CORNER=typ READBACK_NETLIST= \
	  $(handoff_router) checks/handoff_readback.tcl); \
	$(call handoff_session,$(handoff_work)/$*/readback/lvs_router.log,$$settings READBACK_MODE=func READBACK_CORNER=typ \
	  READBACK_NETLIST=$(HANDOFF_DIR)/$*/$*_pg.v $(handoff_router) checks/handoff_readback.tcl); \
	for corner in $(handoff_corners); do \
	  for mode in $(handoff_modes); do \
	    $(call handoff_session,$(handoff_work)/$*/readback/views_timer_$${mode}_$$corner.log,$$settings READBACK_MODE=$$mode READBACK_CORNER=$$corner \
	      READBACK_NETLIST= $(HANDOFF_TIMER) checks/handoff_readback.tcl); \
	    design="$$settings READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_NETLIST=$(HANDOFF_DIR)/$*/$*.v READBACK_SPEF=$(HANDOFF_DIR)/$*/$*_$$corner.spef \
	      READBACK_SDC=$(HANDOFF_DIR)/$*/$*_$${mode}_$$corner.sdc"; \
	    $(call handoff_session,$(handoff_work)/$*/readback/$${mode}_$${corner}_router.log,$$design $(handoff_router) checks/handoff_readback.tcl); \
	    $(call handoff_session,$(handoff_work)/$*/readback/$${mode}_$${corner}_timer.log,$$design \
	      READBACK_PORTS=$(handoff_work)/$*/$*_$${mode}_$${corner}_ports.txt $(HANDOFF_TIMER) checks/handoff_readback.tcl); \
	  done; \
	done; } > $@.new; \
	grep -c '^PASS' $@.new | sed 's/$$/ items passed/'; grep '^FAIL' $@.new; \
	test $$failed -eq 0 && ! grep -q '^FAIL' $@.new && mv $@.new $@

# the top's timing models against flat timing of both levels at the top's ports, each in the mode it was written in
handoff_flat_inputs := $(HANDOFF_DIR)/isabela_dsr/isabela_dsr.v $(HANDOFF_DIR)/dsr_lane/dsr_lane.v $(handoff_spefs_isabela_dsr) $(handoff_spefs_dsr_lane) \
  $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(call handoff_model_file,isabela_dsr,$(mode),$(corner)) \
    $(HANDOFF_DIR)/isabela_dsr/isabela_dsr_$(mode)_$(corner).sdc))

$(handoff_work)/isabela_dsr/model_check.hash: $(handoff_flat_inputs) handoff-hashes
	$(call handoff_hash,$(handoff_flat_inputs) checks/handoff_ports.tcl checks/handoff_compare.tcl flow/handoff/timing.tcl \
	  flow/common/platform.tcl flow/isabela_dsr/config.tcl,$(handoff_timer_version) $(HANDOFF_MODEL_TOLERANCE_PS))

handoff_ports = PROJECT_ROOT=$(CURDIR) BLOCK_VIEW_DIR=$(handoff_block_dir) PORTS_VIEWS=$(HANDOFF_DIR) PORTS_WORK=$(handoff_work)/isabela_dsr TMPDIR=/tmp

$(handoff_work)/isabela_dsr/model_check.txt: $(handoff_work)/isabela_dsr/model_check.hash
	@echo "handoff isabela_dsr model against flat timing"
	@mkdir -p $(handoff_work)/isabela_dsr/model_check
	@failed=0; pairs=""; \
	{ for mode in $(handoff_modes); do \
	  for corner in $(handoff_corners); do \
	    flat=$(handoff_work)/isabela_dsr/model_check/flat_$${mode}_$$corner; model=$(handoff_work)/isabela_dsr/model_check/model_$${mode}_$$corner; \
	    $(call handoff_session,$$flat.log,$(handoff_ports) PORTS_SIDE=flat PORTS_MODE=$$mode PORTS_CORNER=$$corner PORTS_OUT=$$flat.txt \
	      PORTS_TOP_SPEF=$(HANDOFF_DIR)/isabela_dsr/isabela_dsr_$$corner.spef PORTS_LANE_SPEF=$(HANDOFF_DIR)/dsr_lane/dsr_lane_$$corner.spef \
	      $(HANDOFF_TIMER) checks/handoff_ports.tcl); \
	    $(call handoff_session,$$model.log,$(handoff_ports) PORTS_SIDE=model PORTS_MODE=$$mode PORTS_CORNER=$$corner PORTS_OUT=$$model.txt \
	      $(HANDOFF_TIMER) checks/handoff_ports.tcl); \
	    pairs="$$pairs $$mode $$corner $$flat.txt $$model.txt"; \
	  done; \
	done; } > $(handoff_work)/isabela_dsr/model_check/sessions.txt; \
	grep '^FAIL' $(handoff_work)/isabela_dsr/model_check/sessions.txt; \
	test $$failed -eq 0 || exit 1; \
	tclsh checks/handoff_compare.tcl $(HANDOFF_MODEL_TOLERANCE_PS) $$pairs > $@.new 2>&1; status=$$?; cat $@.new; \
	test $$status -eq 0 && grep -q '^CHECK DONE 0 failed' $@.new && mv $@.new $@

# manifest of every view of the release with the target and commit that made it
handoff_all_views := $(foreach level,$(handoff_levels),$(handoff_views_$(level))) $(handoff_shared)
handoff_all_checks := $(foreach level,$(handoff_levels),$(handoff_work)/$(level)/readback.txt $(handoff_work)/$(level)/signoff.txt) \
  $(handoff_work)/isabela_dsr/model_check.txt

handoff: $(handoff_all_views) $(handoff_all_checks)
	@$(handoff_python) flow/handoff/manifest.py --release $(HANDOFF_RELEASE) --name "$(HANDOFF_NAME)" --root $(HANDOFF_DIR) \
	  --records $(handoff_work)/records --out $(HANDOFF_DIR)/MANIFEST.csv $(handoff_all_views)
	@echo "$(HANDOFF_NAME): views in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/MANIFEST.csv"

# each check must fail on views with faults put in by hand
handoff_cases := tests/cases/handoff_readback
handoff_bad := $(handoff_work)/bad
handoff_bad_run = env PROJECT_ROOT=$(CURDIR) BLOCK_VIEW_DIR=$(handoff_block_dir) READBACK_DESIGN=dsr_lane READBACK_MODE=func TMPDIR=/tmp
handoff_lane_out := $(HANDOFF_DIR)/dsr_lane

# $(call handoff_expect,LABEL,PATTERN,COMMAND) passes where the command fails with PATTERN in its output
handoff_expect = output=$$($(3) 2>&1); status=$$?; \
  if test $$status -ne 0 && echo "$$output" | grep -qE "$(2)"; then \
    echo "$@: $(1) caught: $$(echo "$$output" | grep -m 1 -E "$(2)")"; \
  else \
    echo "$@: $(1) was not caught"; echo "$$output" | tail -n 5; missed=1; \
  fi

handoff-bad: $(handoff_all_views) $(handoff_work)/isabela_dsr/model_check.txt
	@rm -rf $(handoff_bad); mkdir -p $(handoff_bad)/dsr_lane $(handoff_bad)/views
	@sed -f $(handoff_cases)/missing_nets.sed $(handoff_lane_out)/dsr_lane_slow.spef > $(handoff_bad)/dsr_lane/dsr_lane_slow.spef
	@sed -f $(handoff_cases)/unmatched_port.sed $(handoff_lane_out)/dsr_lane_func_slow.sdc > $(handoff_bad)/dsr_lane/dsr_lane_func_slow.sdc
	@sed -f $(handoff_cases)/helper_source.sed $(handoff_lane_out)/dsr_lane_func_typ.sdc > $(handoff_bad)/dsr_lane/dsr_lane_func_typ.sdc
	@sed -f $(handoff_cases)/wrong_budget.sed $(handoff_lane_out)/dsr_lane_func_fast.sdc > $(handoff_bad)/dsr_lane/dsr_lane_func_fast.sdc
	@sed -f $(handoff_cases)/no_supply.sed $(handoff_lane_out)/dsr_lane.lef > $(handoff_bad)/dsr_lane/dsr_lane.lef
	@sed -f $(handoff_cases)/broken_liberty.sed $(handoff_lane_out)/dsr_lane_slow.lib > $(handoff_bad)/dsr_lane/dsr_lane_slow.lib
	@mkdir -p $(handoff_bad)/transition
	@sed -f $(handoff_cases)/no_port_transition.sed $(handoff_lane_out)/dsr_lane_slow.lib > $(handoff_bad)/transition/dsr_lane_slow.lib
	@! cmp -s $(handoff_bad)/transition/dsr_lane_slow.lib $(handoff_lane_out)/dsr_lane_slow.lib || { echo "$@: no_port_transition.sed changed nothing" >&2; exit 1; }
	@cp -r $(HANDOFF_DIR)/isabela_dsr $(HANDOFF_DIR)/dsr_lane $(handoff_bad)/views/
	@for model in isabela_dsr_slow isabela_dsr_shift_slow; do \
	  sed -f $(handoff_cases)/scaled_model.sed $(HANDOFF_DIR)/isabela_dsr/$$model.lib > $(handoff_bad)/views/isabela_dsr/$$model.lib; \
	  ! cmp -s $(handoff_bad)/views/isabela_dsr/$$model.lib $(HANDOFF_DIR)/isabela_dsr/$$model.lib || { echo "$@: scaled_model.sed changed nothing in $$model.lib" >&2; exit 1; }; \
	done
	@for file in $(handoff_bad)/dsr_lane/*; do \
	  ! cmp -s $$file $(handoff_lane_out)/$$(basename $$file) || { echo "$@: $$file is unchanged" >&2; exit 1; }; \
	done
	@missed=0; \
	$(call handoff_expect,missing_nets,^FAIL timer:slow:spef:annotation: [1-9],$(handoff_bad_run) READBACK_CORNER=slow READBACK_VIEWS=$(handoff_lane_out) \
	  READBACK_NETLIST=$(handoff_lane_out)/dsr_lane.v READBACK_SPEF=$(handoff_bad)/dsr_lane/dsr_lane_slow.spef $(HANDOFF_TIMER) checks/handoff_readback.tcl); \
	$(call handoff_expect,unmatched_port,^FAIL timer:slow:sdc:dsr_lane_func_slow.sdc: .*not found,$(handoff_bad_run) READBACK_CORNER=slow READBACK_VIEWS=$(handoff_lane_out) \
	  READBACK_NETLIST=$(handoff_lane_out)/dsr_lane.v READBACK_SDC=$(handoff_bad)/dsr_lane/dsr_lane_func_slow.sdc $(HANDOFF_TIMER) checks/handoff_readback.tcl); \
	$(call handoff_expect,helper_source,^FAIL timer:typ:sdc:standalone,$(handoff_bad_run) READBACK_CORNER=typ READBACK_VIEWS=$(handoff_lane_out) \
	  READBACK_NETLIST=$(handoff_lane_out)/dsr_lane.v READBACK_SDC=$(handoff_bad)/dsr_lane/dsr_lane_func_typ.sdc $(HANDOFF_TIMER) checks/handoff_readback.tcl); \
	$(call handoff_expect,wrong_budget,^FAIL timer:fast:sdc:ports,$(handoff_bad_run) READBACK_CORNER=fast READBACK_VIEWS=$(handoff_lane_out) \
	  READBACK_NETLIST=$(handoff_lane_out)/dsr_lane.v READBACK_SPEF=$(handoff_lane_out)/dsr_lane_fast.spef \
	  READBACK_SDC=$(handoff_bad)/dsr_lane/dsr_lane_func_fast.sdc READBACK_PORTS=$(handoff_work)/dsr_lane/dsr_lane_func_fast_ports.txt \
	  $(HANDOFF_TIMER) checks/handoff_readback.tcl); \
	$(call handoff_expect,no_supply,^FAIL router:typ:lef:supply,$(handoff_bad_run) READBACK_CORNER=typ READBACK_VIEWS=$(handoff_bad)/dsr_lane \
	  READBACK_NETLIST= $(handoff_router) checks/handoff_readback.tcl); \
	$(call handoff_expect,no_port_transition,^FAIL timer:slow:model:transition: .*not pix_valid none,$(handoff_bad_run) READBACK_CORNER=slow \
	  READBACK_VIEWS=$(handoff_bad)/transition READBACK_NETLIST=$(handoff_lane_out)/dsr_lane.v READBACK_SPEF=$(handoff_lane_out)/dsr_lane_slow.spef \
	  READBACK_SDC=$(handoff_lane_out)/dsr_lane_func_slow.sdc READBACK_PORTS=$(handoff_work)/dsr_lane/dsr_lane_func_slow_ports.txt \
	  $(HANDOFF_TIMER) checks/handoff_readback.tcl); \
	$(call handoff_expect,broken_liberty,^FAIL timer:slow:liberty:dsr_lane_slow.lib: stopped,$(handoff_bad_run) READBACK_CORNER=slow \
	  READBACK_VIEWS=$(handoff_bad)/dsr_lane READBACK_NETLIST= $(HANDOFF_TIMER) checks/handoff_readback.tcl); \
	for mode in $(handoff_modes); do \
	  $(call handoff_expect,scaled_$${mode}_model,^FAIL model:$$mode:slow,env $(handoff_ports) PORTS_VIEWS=$(handoff_bad)/views PORTS_WORK=$(handoff_bad) \
	    PORTS_SIDE=model PORTS_MODE=$$mode PORTS_CORNER=slow PORTS_OUT=$(handoff_bad)/model_$${mode}_slow.txt $(HANDOFF_TIMER) checks/handoff_ports.tcl \
	    > $(handoff_bad)/model_$${mode}_slow.log && tclsh checks/handoff_compare.tcl $(HANDOFF_MODEL_TOLERANCE_PS) $$mode slow \
	    $(handoff_work)/isabela_dsr/model_check/flat_$${mode}_slow.txt $(handoff_bad)/model_$${mode}_slow.txt); \
	done; \
	$(call handoff_expect,swapped_gds,^FAIL signoff:$(notdir $(handoff_gds_isabela_dsr)),tclsh checks/handoff_signoff.tcl $(HANDOFF_REPORTS)/isabela_dsr/report.json \
	  --same $(handoff_gds_isabela_dsr) $(HANDOFF_DIR)/dsr_lane/dsr_lane.gds --spef $(handoff_spefs_isabela_dsr)); \
	test $$missed -eq 0
