checks_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef SIMULATOR
include $(checks_root)/tools/tools.mk
endif
include $(checks_root)/tools/checks.mk

CHECKS_BUILD ?= build/own_checks
check_comma := ,

# netlists, the routed top once it exists
CHECK_TOP_SYNTH ?= build/isabela_dsr/synth.v
CHECK_TOP_ROUTED ?= build/isabela_dsr/final.v
CHECK_LANE_SYNTH ?= build/dsr_lane/synth.v
CHECK_LANE_ROUTED ?= build/dsr_lane/final.v
CHECK_TOP_CHAINS ?= build/isabela_dsr/scan_chains.txt
CHECK_LANE_CHAINS ?= build/dsr_lane/scan_chains.txt
check_top_routed = $(firstword $(wildcard $(CHECK_TOP_ROUTED)) $(CHECK_TOP_SYNTH))
check_sky130 = $(SKY130_REFERENCE_DIR)/$(SKY130_REFERENCE_TOP).v

# RTL from the design description
CHECK_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

# kit models
check_ihp_cells := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
check_ihp_memories := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
check_ihp_models := $(check_ihp_cells)/sg13g2_udp.v $(check_ihp_cells)/sg13g2_stdcell.v \
  $(check_ihp_memories)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(check_ihp_memories)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(check_ihp_memories)/RM_IHPSG13_2P_256x16_c2_bm_bist.v
check_sky130_libs := $(PDK_ROOT)/sky130A/libs.ref
check_sky130_models := $(check_sky130_libs)/sky130_fd_sc_hd/verilog/primitives.v \
  $(check_sky130_libs)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(check_sky130_libs)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(check_sky130_libs)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# The sky130 memory models print every access, which is kept out of the log, and warn of a read
# and a write of one word in one cycle, which the memory protocol rules out.
# $(call check_run,LOG,COMMAND) passes on exit 0 with CHECK DONE and no CHECK FAIL in the log.
check_run = { $(2); echo "simulator exit $$?"; } 2>&1 | grep -vE '^ *[0-9]+ (Reading|Writing) ' > $(1); \
  grep -E '^CHECK ' $(1); \
  grep -qx 'simulator exit 0' $(1) && grep -q '^CHECK DONE' $(1) && ! grep -q '^CHECK FAIL' $(1) \
  && ! grep -q 'WARNING: Writing and reading' $(1) || { grep -vE '^CHECK |warning' $(1) | tail -n 5; false; }

# $(call check_require,FILES) stops the recipe on a missing input
check_require = for file in $(1); do test -s $$file || { echo "$@: $$file is missing" >&2; exit 1; }; done

# $(call check_identify,FILES) names each input with its hash and date
check_identify = for file in $(1); do echo "$@: $$file $$(sha256sum $$file | cut -c1-12) $$(date -r $$file '+%F %T')"; done

# $(call check_expect,LABEL,PATTERN,COMMAND): a bad input must fail with PATTERN in its output
check_expect = output=$$($(3) 2>&1); \
  if ! echo "$$output" | grep -qE "$(2)"; then \
    echo "$@: $(1) was not caught"; echo "$$output" | tail -n 5; missed=1; \
  else \
    echo "$@: $(1) caught: $$(echo "$$output" | grep -m 1 -E "$(2)")"; \
  fi

.PHONY: own-checks cycle-match cycle-match-bad four-state four-state-bad scan-shift scan-shift-bad latency latency-bad

# cycle match of the IHP netlists with the sky130 reference

check_cycle = $(CHECKS_BUILD)/cycle_match
check_cycle_tb = checks/cycle_match_tb.sv

# $(call check_record,DIR,NAME,SIMULATE,FILES AND PLUSARGS) records one run as DIR/NAME.rec
check_record = $(call check_run,$(1)/$(2).log,$(call $(3),$(1)/$(2).cache,cycle_match_tb,$(4) $(check_cycle_tb) +record=$(1)/$(2).rec))

cycle-match: sky130-reference
	@mkdir -p $(check_cycle)
	@rm -f $(check_cycle)/*.rec
	@$(call check_require,$(CHECK_TOP_SYNTH) $(CHECK_LANE_SYNTH) $(CHECK_LANE_ROUTED) $(check_sky130))
	@$(call check_identify,$(check_sky130) $(CHECK_TOP_SYNTH) $(CHECK_LANE_SYNTH) $(check_top_routed) $(CHECK_LANE_ROUTED))
	@echo "$@: routed set is $(check_top_routed) with $(CHECK_LANE_ROUTED) in its four lanes"
	@status=0; \
	echo "$@: sky130 reference netlist"; \
	{ $(call check_record,$(check_cycle),sky130,check_simulate_netlist,$(check_sky130_models) $(check_sky130)); } || status=1; \
	echo "$@: IHP synthesized netlists"; \
	{ $(call check_record,$(check_cycle),synth,check_simulate_netlist,$(check_ihp_models) $(CHECK_TOP_SYNTH) $(CHECK_LANE_SYNTH)); } || status=1; \
	echo "$@: IHP routed set"; \
	{ $(call check_record,$(check_cycle),routed,check_simulate_netlist,$(check_ihp_models) $(check_top_routed) $(CHECK_LANE_ROUTED)); } || status=1; \
	echo "$@: IHP RTL"; \
	{ $(call check_record,$(check_cycle),rtl,check_simulate,$(check_ihp_models) $(CHECK_RTL)); } || status=1; \
	python3 checks/compare_records.py sky130=$(check_cycle)/sky130.rec synth=$(check_cycle)/synth.rec \
	  routed=$(check_cycle)/routed.rec rtl=$(check_cycle)/rtl.rec || status=1; \
	test $$status -eq 0

# a lane netlist with one cell changed, and the camera one cycle late
check_cycle_bad = $(check_cycle)/bad
check_cycle_cases = tests/cases/cycle_match

cycle-match-bad: sky130-reference
	@mkdir -p $(check_cycle_bad)
	@rm -f $(check_cycle_bad)/*.rec
	@$(call check_require,$(CHECK_TOP_SYNTH) $(CHECK_LANE_SYNTH) $(check_sky130))
	@sed -f $(check_cycle_cases)/changed_cell.sed $(CHECK_LANE_SYNTH) > $(check_cycle_bad)/changed_cell_lane.v
	@! cmp -s $(CHECK_LANE_SYNTH) $(check_cycle_bad)/changed_cell_lane.v || { echo "$@: changed_cell.sed changed nothing" >&2; exit 1; }
	@{ $(call check_record,$(check_cycle_bad),sky130,check_simulate_netlist,$(check_sky130_models) $(check_sky130)); } >/dev/null \
	  || { echo "$@: the reference run failed, see $(check_cycle_bad)/sky130.log" >&2; exit 1; }
	@{ $(call check_record,$(check_cycle_bad),changed_cell,check_simulate_netlist,$(check_ihp_models) $(CHECK_TOP_SYNTH) $(check_cycle_bad)/changed_cell_lane.v); } >/dev/null; \
	{ $(call check_record,$(check_cycle_bad),delayed_stimulus,check_simulate_netlist,$(check_ihp_models) $(CHECK_TOP_SYNTH) $(CHECK_LANE_SYNTH) $$(cat $(check_cycle_cases)/delayed_stimulus.args)); } >/dev/null; \
	missed=0; \
	for case in changed_cell delayed_stimulus; do \
	  $(call check_expect,$$case,^FAIL $$case: differs,python3 checks/compare_records.py sky130=$(check_cycle_bad)/sky130.rec $$case=$(check_cycle_bad)/$$case.rec); \
	done; \
	test $$missed -eq 0

# four states from X, on the RTL and the synthesized netlist

check_four = $(CHECKS_BUILD)/four_state
check_four_tb = checks/cycle_match_tb.sv checks/four_state_tb.sv
check_four_plusargs = +planes=2 +steady_planes=1 +hold_stall=0

four-state:
	@mkdir -p $(check_four)
	@$(call check_require,$(CHECK_TOP_SYNTH) $(CHECK_LANE_SYNTH))
	@$(call check_identify,$(CHECK_TOP_SYNTH) $(CHECK_LANE_SYNTH))
	@status=0; \
	echo "$@: RTL"; \
	{ $(call check_run,$(check_four)/rtl.log,$(call check_simulate,$(check_four)/rtl.cache,four_state_tb,$(check_ihp_models) $(CHECK_RTL) $(check_four_tb) $(check_four_plusargs))); } || status=1; \
	echo "$@: synthesized netlist"; \
	{ $(call check_run,$(check_four)/synth.log,$(call check_simulate_netlist,$(check_four)/synth.cache,four_state_tb,$(check_ihp_models) $(CHECK_TOP_SYNTH) $(CHECK_LANE_SYNTH) $(check_four_tb) $(check_four_plusargs))); } || status=1; \
	test $$status -eq 0

# vox_last without its reset
check_four_bad = $(check_four)/bad
check_four_file = rtl/common/dsr_voxel_alignment.sv

four-state-bad:
	@mkdir -p $(check_four_bad)
	@sed -f tests/cases/four_state/unreset_vox_last.sed $(check_four_file) > $(check_four_bad)/$(notdir $(check_four_file))
	@! cmp -s $(check_four_file) $(check_four_bad)/$(notdir $(check_four_file)) || { echo "$@: unreset_vox_last.sed changed nothing" >&2; exit 1; }
	@missed=0; \
	$(call check_expect,unreset_vox_last,^CHECK FAIL vox_last unknown,$(call check_run,$(check_four_bad)/rtl.log,$(call check_simulate,$(check_four_bad)/rtl.cache,four_state_tb,$(check_ihp_models) $(patsubst $(check_four_file),$(check_four_bad)/$(notdir $(check_four_file)),$(CHECK_RTL)) $(check_four_tb) $(check_four_plusargs)))); \
	test $$missed -eq 0

# scan shift through every chain of the routed lane and the routed top

check_scan = $(CHECKS_BUILD)/scan_shift

# $(call check_lengths,FILE,FIRST,COUNT) gives the flops of chains FIRST to FIRST+COUNT-1, by scan_in index
check_lengths = $$(awk -v first=$(2) -v count=$(3) 'NR == 1 && $$3 != "flops" { exit 1 } \
  NR > 1 { chain = $$1; gsub(/[^0-9]/, "", chain); flops[chain] = $$3 } \
  END { for (i = first; i < first + count; i++) { if (!(i in flops)) exit 1; line = line (i > first ? "," : "") flops[i] } print line }' $(1))

# $(call check_shift,DIR,NAME,DEFINES,NETLISTS,LENGTHS)
check_shift = $(call check_run,$(1)/$(2).log,$(call check_simulate_netlist,$(1)/$(2).cache,scan_shift_tb,$(3) $(check_ihp_models) $(4) checks/scan_shift_tb.sv +lengths=$(5)))

scan-shift:
	@mkdir -p $(check_scan)
	@$(call check_require,$(CHECK_LANE_ROUTED) $(CHECK_LANE_CHAINS))
	@$(call check_identify,$(CHECK_LANE_ROUTED) $(CHECK_LANE_CHAINS))
	@status=0; \
	lane=$(call check_lengths,$(CHECK_LANE_CHAINS),0,2) || { echo "$@: no lengths of chains 0 and 1 in $(CHECK_LANE_CHAINS)"; exit 1; }; \
	echo "$@: lane, chains of $$lane flops"; \
	{ $(call check_shift,$(check_scan),lane,,$(CHECK_LANE_ROUTED),$$lane); } || status=1; \
	if test -s $(CHECK_TOP_ROUTED) && test -s $(CHECK_TOP_CHAINS); then \
	  $(call check_identify,$(CHECK_TOP_ROUTED) $(CHECK_TOP_CHAINS)); \
	  top=$(call check_lengths,$(CHECK_TOP_CHAINS),8,2) || { echo "$@: no lengths of chains 8 and 9 in $(CHECK_TOP_CHAINS)"; exit 1; }; \
	  echo "$@: top, lane chains of $$lane flops and top chains of $$top"; \
	  { $(call check_shift,$(check_scan),top,$(call check_define,SCAN_TOP),$(CHECK_TOP_ROUTED) $(CHECK_LANE_ROUTED),$$lane$(check_comma)$$lane$(check_comma)$$lane$(check_comma)$$lane$(check_comma)$$top); } || status=1; \
	else \
	  echo "$@: FAIL, no routed top $(CHECK_TOP_ROUTED) or chain list $(CHECK_TOP_CHAINS)"; status=1; \
	fi; \
	test $$status -eq 0

# a chain list one flop short, and one scan enable cut in the lane
check_scan_bad = $(check_scan)/bad
check_scan_cases = tests/cases/scan_shift

scan-shift-bad:
	@mkdir -p $(check_scan_bad)
	@$(call check_require,$(CHECK_LANE_ROUTED) $(CHECK_LANE_CHAINS))
	@sed -f $(check_scan_cases)/scan_enable_cut.sed $(CHECK_LANE_ROUTED) > $(check_scan_bad)/scan_enable_cut_lane.v
	@! cmp -s $(CHECK_LANE_ROUTED) $(check_scan_bad)/scan_enable_cut_lane.v || { echo "$@: scan_enable_cut.sed changed nothing" >&2; exit 1; }
	@missed=0; \
	short=$(call check_lengths,$(check_scan_cases)/short_chain.txt,0,2) || { echo "$@: short_chain.txt cannot be read"; exit 1; }; \
	lane=$(call check_lengths,$(CHECK_LANE_CHAINS),0,2) || { echo "$@: no lengths in $(CHECK_LANE_CHAINS)"; exit 1; }; \
	$(call check_expect,short_chain,^CHECK FAIL chain 0: .* at a length of,$(call check_shift,$(check_scan_bad),short_chain,,$(CHECK_LANE_ROUTED),$$short)); \
	$(call check_expect,scan_enable_cut,^CHECK FAIL chain [01]: [0-9]+ of,$(call check_shift,$(check_scan_bad),scan_enable_cut,,$(check_scan_bad)/scan_enable_cut_lane.v,$$lane)); \
	test $$missed -eq 0

# gather issue to voxel at the lane port, in the RTL

check_latency = $(CHECKS_BUILD)/latency
check_latency_tb = checks/cycle_match_tb.sv checks/latency_tb.sv

latency:
	@mkdir -p $(check_latency)
	@$(call check_run,$(check_latency)/rtl.log,$(call check_simulate,$(check_latency)/rtl.cache,latency_tb,$(check_ihp_models) $(CHECK_RTL) $(check_latency_tb)))

# the voxel three cycles late at the lane port
check_latency_bad = $(check_latency)/bad
check_latency_file = rtl/common/dsr_lane.sv

latency-bad:
	@mkdir -p $(check_latency_bad)
	@sed -f tests/cases/latency/late_voxel.sed $(check_latency_file) > $(check_latency_bad)/$(notdir $(check_latency_file))
	@! cmp -s $(check_latency_file) $(check_latency_bad)/$(notdir $(check_latency_file)) || { echo "$@: late_voxel.sed changed nothing" >&2; exit 1; }
	@missed=0; \
	$(call check_expect,late_voxel,^CHECK FAIL lane [0-3]: a .* gather took (9|[1-9][0-9]+) cycles,$(call check_run,$(check_latency_bad)/rtl.log,$(call check_simulate,$(check_latency_bad)/rtl.cache,latency_tb,$(check_ihp_models) $(patsubst $(check_latency_file),$(check_latency_bad)/$(notdir $(check_latency_file)),$(CHECK_RTL)) $(check_latency_tb)))); \
	test $$missed -eq 0

# layouts, extraction and views of both levels, for the checks outside the simulator
CHECK_TOP_DEF ?= build/isabela_dsr/final.def
CHECK_TOP_PLACED ?= build/isabela_dsr/placed.def
CHECK_LANE_DEF ?= build/dsr_lane/final.def
CHECK_TOP_SPEF ?= build/isabela_dsr/final.spef
CHECK_LANE_SPEF ?= build/dsr_lane/final.spef
CHECK_LANE_FILLED_GDS ?= build/dsr_lane/filled.gds
CHECK_TOP_FILLED_GDS ?= build/isabela_dsr/filled.gds
CHECK_TOP_VIEWS ?= build/isabela_dsr/views
CHECK_THREADS ?= 4
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
check_top_sdc = constraints/isabela_dsr

# sign-off's run of each level, whose extraction the checks read
CHECK_SIGNOFF ?= build/signoff
CHECK_TOP_SIGNOFF ?= $(CHECK_SIGNOFF)/isabela_dsr
CHECK_LANE_SIGNOFF ?= $(CHECK_SIGNOFF)/dsr_lane
CHECK_EXTRACTION ?= signoff

# $(call check_parasitics,SIGNOFF RUN,DEF,SPEF) gives the run's extraction, a folder with one SPEF a corner, and
# stops make where the run's copy of the layout is missing or differs from DEF. CHECK_EXTRACTION=router gives the
# router's SPEF for every corner instead, which only the bad cases ask for.
check_parasitics = $(if $(filter-out signoff router,$(CHECK_EXTRACTION)),$(error $@: CHECK_EXTRACTION is signoff or router$(check_comma) not $(CHECK_EXTRACTION)))$\
  $(if $(filter router,$(CHECK_EXTRACTION)),$(3),$\
  $(if $(wildcard $(1)/layout/final.def),,$(error $@: no sign-off layout $(1)/layout/final.def to hold against $(2)))$\
  $(if $(shell cmp -s $(1)/layout/final.def $(2) && echo same),$(1)/parasitics,$\
  $(error $@: sign-off's layout $(1)/layout/final.def differs from $(2)$(check_comma) so its extraction is of another layout)))
check_top_parasitics = $(call check_parasitics,$(CHECK_TOP_SIGNOFF),$(CHECK_TOP_DEF),$(CHECK_TOP_SPEF))
check_lane_parasitics = $(call check_parasitics,$(CHECK_LANE_SIGNOFF),$(CHECK_LANE_DEF),$(CHECK_LANE_SPEF))

# $(call check_edit,SED,FROM,TO) edits a file, or every SPEF of a folder into a folder, and fails on no change
check_edit = rm -rf $(3); \
  if test -d $(2); then \
    mkdir -p $(3) && for file in $(2)/*.spef; do sed -f $(1) $$file > $(3)/$$(basename $$file); done; \
  else \
    sed -f $(1) $(2) > $(3); \
  fi; \
  ! diff -rq $(2) $(3) >/dev/null || { echo "$@: $(notdir $(1)) changed nothing" >&2; exit 1; }

.PHONY: flat-timing flat-timing-bad flat-timing-bad-hold tm2-spacing tm2-spacing-bad top-floorplan top-floorplan-bad

# flat timing of the routed top with the routed lane in its four places

check_flat = $(CHECKS_BUILD)/flat_timing
check_flat_modes = func shift
check_flat_corners = slow fast

# $(call check_flat_run,LOG,MODE,CORNER,SDC,LANE PARASITICS) passes on exit 0 and no failed item
check_flat_run = PROJECT_ROOT=$(CURDIR) BLOCK_VIEW_DIR=$(CHECK_TOP_VIEWS) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) \
  FLAT_TOP_NETLIST=$(CHECK_TOP_ROUTED) FLAT_LANE_NETLIST=$(CHECK_LANE_ROUTED) \
  FLAT_TOP_PARASITICS=$(check_top_parasitics) FLAT_LANE_PARASITICS=$(5) \
  timeout -k 10 900 sta -no_splash -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl > $(1) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|NOTE)' $(1); grep -m 1 '^CROSS setup' $(1); grep -m 1 '^CROSS hold' $(1); \
  test $$status -eq 0 && grep -q '^CHECK DONE 0 failed' $(1)

flat-timing:
	@mkdir -p $(check_flat)
	@$(call check_require,$(CHECK_TOP_ROUTED) $(CHECK_LANE_ROUTED) $(CHECK_TOP_DEF) $(CHECK_LANE_DEF))
	@$(call check_identify,$(CHECK_TOP_ROUTED) $(CHECK_LANE_ROUTED) $(CHECK_TOP_DEF) $(CHECK_LANE_DEF))
	@echo "$@: $(CHECK_EXTRACTION) extraction, $(check_top_parasitics) for the top, $(check_lane_parasitics) for the lanes"
	@status=0; \
	for mode in $(check_flat_modes); do \
	  for corner in $(check_flat_corners); do \
	    echo "$@: $$mode at the $$corner corner"; \
	    { $(call check_flat_run,$(check_flat)/$${mode}_$${corner}.log,$$mode,$$corner,$(check_top_sdc)/$$mode.sdc,$(check_lane_parasitics)); } || status=1; \
	  done; \
	done; \
	echo; printf '%-6s %-6s %8s %9s %8s %8s %8s\n' mode corner setup TNS hold 'x setup' 'x hold'; \
	for mode in $(check_flat_modes); do \
	  for corner in $(check_flat_corners); do \
	    awk '/^RESULT / { setup = $$4; tns = $$5; hold = $$6 } \
	      /^CROSS setup / && crossing_setup == "" { crossing_setup = $$5 } \
	      /^CROSS hold / && crossing_hold == "" { crossing_hold = $$5 } \
	      END { printf "%-6s %-6s %8s %9s %8s %8s %8s\n", mode, corner, setup, tns, hold, crossing_setup, crossing_hold }' \
	      mode=$$mode corner=$$corner $(check_flat)/$${mode}_$${corner}.log; \
	  done; \
	done; \
	test $$status -eq 0

# lane wires about twice as heavy and a tenth of the lane's nets without parasitics, more hold margin on clk
# on both extractions, and sign-off runs of another top layout and of no lane layout
check_flat_bad = $(check_flat)/bad
check_flat_cases = tests/cases/flat_timing
check_flat_other = $(check_flat_bad)/other_signoff

flat-timing-bad:
	@mkdir -p $(check_flat_bad)
	@$(call check_require,$(CHECK_TOP_ROUTED) $(CHECK_LANE_ROUTED) $(CHECK_TOP_DEF) $(CHECK_LANE_DEF))
	@$(call check_edit,$(check_flat_cases)/heavy_lane_wires.sed,$(check_lane_parasitics),$(check_flat_bad)/heavy_lane_wires)
	@$(call check_edit,$(check_flat_cases)/missing_lane_nets.sed,$(check_lane_parasitics),$(check_flat_bad)/missing_lane_nets)
	@rm -rf $(check_flat_other) && mkdir -p $(check_flat_other)/isabela_dsr/layout $(check_flat_other)/dsr_lane
	@$(call check_edit,$(check_flat_cases)/other_layout.sed,$(CHECK_TOP_DEF),$(check_flat_other)/isabela_dsr/layout/final.def)
	@ln -s $(abspath $(CHECK_TOP_SIGNOFF))/parasitics $(check_flat_other)/isabela_dsr/parasitics
	@ln -s $(abspath $(CHECK_LANE_SIGNOFF))/parasitics $(check_flat_other)/dsr_lane/parasitics
	@missed=0; \
	$(call check_expect,heavy_lane_wires,^FAIL setup func slow,$(call check_flat_run,$(check_flat_bad)/heavy_lane_wires.log,func,slow,$(check_top_sdc)/func.sdc,$(check_flat_bad)/heavy_lane_wires)); \
	$(call check_expect,missing_lane_nets,^FAIL parasitics: [1-9],$(call check_flat_run,$(check_flat_bad)/missing_lane_nets.log,func,slow,$(check_top_sdc)/func.sdc,$(check_flat_bad)/missing_lane_nets)); \
	echo $$missed > $(check_flat_bad)/missed

# make alone on this line, since make runs it even in a dry run
	@missed=$$(cat $(check_flat_bad)/missed 2>/dev/null || echo 1); \
	for extraction in signoff router; do \
	  $(MAKE) --no-print-directory flat-timing-bad-hold CHECK_EXTRACTION=$$extraction || missed=1; \
	done; \
	$(call check_expect,other_layout,differs from $(CHECK_TOP_DEF)$(check_comma) so its extraction is of another layout,$(MAKE) --no-print-directory flat-timing \
	  CHECKS_BUILD=$(check_flat_bad)/other_layout CHECK_EXTRACTION=signoff CHECK_TOP_SIGNOFF=$(check_flat_other)/isabela_dsr); \
	$(call check_expect,no_layout,no sign-off layout $(check_flat_other)/dsr_lane/layout/final.def,$(MAKE) --no-print-directory flat-timing \
	  CHECKS_BUILD=$(check_flat_bad)/no_layout CHECK_EXTRACTION=signoff CHECK_LANE_SIGNOFF=$(check_flat_other)/dsr_lane); \
	test $$missed -eq 0

# hold margin on clk in both modes at the fast corner, on the extraction that CHECK_EXTRACTION names
check_flat_hold = $(check_flat_bad)/hold_margin_$(CHECK_EXTRACTION)

flat-timing-bad-hold:
	@mkdir -p $(check_flat_hold)
	@$(call check_require,$(CHECK_TOP_ROUTED) $(CHECK_LANE_ROUTED) $(CHECK_TOP_DEF) $(CHECK_LANE_DEF))
	@for mode in $(check_flat_modes); do \
	  $(call check_edit,$(check_flat_cases)/hold_margin.sed,$(check_top_sdc)/$$mode.sdc,$(check_flat_hold)/$$mode.sdc); \
	done
	@missed=0; \
	for mode in $(check_flat_modes); do \
	  $(call check_expect,hold_margin $$mode on the $(CHECK_EXTRACTION) extraction,^FAIL hold $$mode fast: worst -([1-9]|0\.(0[4-9]|[1-9])),$(call check_flat_run,$(check_flat_hold)/$$mode.log,$$mode,fast,$(check_flat_hold)/$$mode.sdc,$(check_lane_parasitics))); \
	done; \
	test $$missed -eq 0

# the kit's TM2.bR on the top's filled GDS, measured in KLayout

check_tm2 = $(CHECKS_BUILD)/tm2_spacing
check_layer_map = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# $(call check_tm2_run,LOG,GDS,OPTIONS) passes on exit 0 and a PASS line
check_tm2_run = $(CHECK_PYTHON) checks/tm2_spacing.py --gds $(2) --map $(check_layer_map) $(3) > $(1) 2>&1; \
  status=$$?; grep -vE '^FAIL TM2.bR at' $(1); grep -E '^FAIL TM2.bR at' $(1) | head -n 20; \
  test $$status -eq 0 && grep -q '^PASS TM2.bR' $(1)

tm2-spacing:
	@mkdir -p $(check_tm2)
	@$(call check_require,$(CHECK_TOP_FILLED_GDS) $(check_layer_map))
	@$(call check_identify,$(CHECK_TOP_FILLED_GDS))
	@$(call check_tm2_run,$(check_tm2)/top.log,$(CHECK_TOP_FILLED_GDS),--top isabela_dsr)

# a layout of cases on both sides of the rule, and a wide strap beside the top's lowest stripe
check_tm2_bad = $(check_tm2)/bad
check_tm2_cases = tests/cases/tm2_spacing

tm2-spacing-bad:
	@mkdir -p $(check_tm2_bad)
	@$(call check_require,$(CHECK_TOP_FILLED_GDS) $(check_layer_map))
	@$(CHECK_PYTHON) $(check_tm2_cases)/draw.py --shapes $(check_tm2_cases)/boundary.txt --map $(check_layer_map) \
	  --out $(check_tm2_bad)/boundary.gds > $(check_tm2_bad)/draw.log 2>&1 || { cat $(check_tm2_bad)/draw.log >&2; exit 1; }
	@$(CHECK_PYTHON) $(check_tm2_cases)/draw.py --shapes $(check_tm2_cases)/strap_beside.txt --map $(check_layer_map) \
	  --base $(CHECK_TOP_FILLED_GDS) --out $(check_tm2_bad)/strap_beside.gds >> $(check_tm2_bad)/draw.log 2>&1 || { cat $(check_tm2_bad)/draw.log >&2; exit 1; }
	@missed=0; \
	$(call check_expect,strap_beside,^FAIL TM2.bR at \(250.00$(check_comma) 51.25\),$(call check_tm2_run,$(check_tm2_bad)/strap_beside.log,$(check_tm2_bad)/strap_beside.gds,--top isabela_dsr)); \
	{ $(call check_tm2_run,$(check_tm2_bad)/boundary.log,$(check_tm2_bad)/boundary.gds,); } > /dev/null; \
	found=$$(grep -c '^FAIL TM2.bR at' $(check_tm2_bad)/boundary.log); wanted=$$(grep -c . $(check_tm2_cases)/boundary_expected.txt); \
	while read -r place; do \
	  grep -qF "FAIL TM2.bR at $$place" $(check_tm2_bad)/boundary.log || { echo "$@: boundary at $$place was not caught"; missed=1; }; \
	done < $(check_tm2_cases)/boundary_expected.txt; \
	if test $$found -ne $$wanted; then echo "$@: boundary gave $$found places where $$wanted were wanted"; missed=1; \
	else echo "$@: boundary caught at exactly the $$wanted places of boundary_expected.txt"; fi; \
	test $$missed -eq 0

# the top's floorplan targets, and its clock slew where a constraint limits it

check_plan = $(CHECKS_BUILD)/top_floorplan
check_plan_def = $(firstword $(wildcard $(CHECK_TOP_DEF)) $(CHECK_TOP_PLACED))
check_plan_corners = slow typ fast
check_plan_views = $(CHECK_TOP_VIEWS)/dsr_lane.lef $(foreach corner,$(check_plan_corners),$(CHECK_TOP_VIEWS)/dsr_lane_$(corner).lib)

# $(call check_plan_run,LOG,DEF,SETTINGS) passes on exit 0 and no failed item
check_plan_run = PROJECT_ROOT=$(CURDIR) BLOCK_VIEW_DIR=$(CHECK_TOP_VIEWS) CHECK_DEF=$(2) $(3) \
  timeout -k 10 600 openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) checks/top_floorplan.tcl > $(1) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|NOTE)' $(1); \
  test $$status -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(1)

top-floorplan:
	@mkdir -p $(check_plan)
	@$(call check_require,$(check_plan_def) $(check_plan_views))
	@$(call check_identify,$(check_plan_def))
	@status=0; \
	{ $(call check_plan_run,$(check_plan)/layout.log,$(check_plan_def),CHECK_PART=layout); } || status=1; \
	for mode in $(check_flat_modes); do \
	  for corner in $(check_plan_corners); do \
	    { $(call check_plan_run,$(check_plan)/slew_$${mode}_$${corner}.log,$(check_plan_def),CHECK_PART=slew CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      CHECK_SDC=$(check_top_sdc)/$$mode.sdc CHECK_PARASITICS=$(check_top_parasitics)); } || status=1; \
	  done; \
	done > $(check_plan)/slew.txt; \
	awk '!seen[$$0]++' $(check_plan)/slew.txt; \
	test $$status -eq 0

# a top with one fault for each floorplan target, and a limit on the slew of clk
check_plan_bad = $(check_plan)/bad
check_plan_cases = tests/cases/top_floorplan_faults

top-floorplan-bad:
	@mkdir -p $(check_plan_bad)
	@$(call check_require,$(check_plan_def) $(check_plan_views))
	@PROJECT_ROOT=$(CURDIR) BLOCK_VIEW_DIR=$(CHECK_TOP_VIEWS) CHECK_DEF=$(check_plan_def) BAD_DEF=$(check_plan_bad)/faults.def \
	  timeout -k 10 600 openroad -exit -no_init -no_splash $(check_plan_cases)/faults.tcl > $(check_plan_bad)/faults.log 2>&1 \
	  && test -s $(check_plan_bad)/faults.def || { tail -n 20 $(check_plan_bad)/faults.log >&2; exit 1; }
	@$(call check_edit,$(check_plan_cases)/clock_slew.sed,$(check_top_sdc)/func.sdc,$(check_plan_bad)/clock_slew.sdc)
	@missed=0; \
	{ $(call check_plan_run,$(check_plan_bad)/layout.log,$(check_plan_bad)/faults.def,CHECK_PART=layout); } > /dev/null \
	  && { echo "$@: the check passed the top with faults"; missed=1; }; \
	while read -r item; do \
	  if grep -q "^FAIL $$item:" $(check_plan_bad)/layout.log; then echo "$@: $$item caught: $$(grep -m 1 "^FAIL $$item:" $(check_plan_bad)/layout.log)"; \
	  else echo "$@: $$item was not caught"; missed=1; fi; \
	done < $(check_plan_cases)/expected.txt; \
	$(call check_expect,clock_slew,^FAIL clock:slew func slow clk,$(call check_plan_run,$(check_plan_bad)/clock_slew.log,$(check_plan_def),CHECK_PART=slew CHECK_MODE=func CHECK_CORNER=slow \
	  CHECK_SDC=$(check_plan_bad)/clock_slew.sdc CHECK_PARASITICS=$(check_top_parasitics))); \
	test $$missed -eq 0

.PHONY: antenna-strict antenna-strict-bad

# the kit's antenna deck with each driver counted from its own layer, on the GDS of both levels

check_antenna = $(CHECKS_BUILD)/antenna
check_antenna_kit = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
check_antenna_deck = $(check_antenna)/strict.drc
CHECK_ANTENNA_LIMIT ?= 720

# The deck reads its rule values next to itself, so the copy points script_dir back at the kit. A kit
# deck that no longer holds the edited lines would pass unchanged, hence the count of changed lines.
$(check_antenna_deck): $(check_antenna_kit) checks/antenna_strict.sed
	@mkdir -p $(@D)
	@sed -f checks/antenna_strict.sed -e "s|^ *script_dir = .*|script_dir = '$(patsubst %/,%,$(dir $<))'|" $< > $@.new
	@changed=$$(diff $< $@.new | grep -c '^>'); test $$changed -eq 4 \
	  || { echo "$@: $$changed lines of $< changed where 4 were wanted" >&2; rm -f $@.new; exit 1; }
	@mv $@.new $@

# $(call check_antenna_run,DIR,NAME,GDS,TOP,LIMIT) runs the deck and writes its exit status and seconds to DIR/NAME.status.
# KLayout takes a relative report path from the layout's folder, and exits with 0 where it cannot write the
# report, so the path is absolute and the report itself is the proof of a finished run.
check_antenna_run = rm -f $(1)/$(2).lyrdb $(1)/$(2).status; start=$$(date +%s); \
  timeout -k 30 $(5) klayout -b -r $(check_antenna_deck) -rd input=$(3) -rd topcell=$(4) -rd report=$(abspath $(1)/$(2).lyrdb) \
  -rd threads=$(CHECK_THREADS) > $(1)/$(2).log 2>&1; \
  echo "$$? $$(( $$(date +%s) - start ))" > $(1)/$(2).status

# $(call check_antenna_judge,DIR,NAME,TOP,LIMIT) passes on exit 0 and a report without markers
check_antenna_judge = read -r deck_exit deck_seconds < $(1)/$(2).status || { echo "FAIL $(3): the deck left no status"; false; } \
  && echo "$@: $(3) $$deck_seconds s" \
  && if test $$deck_exit -eq 124; then echo "FAIL $(3): time-out, the deck reached its limit of $(4) s"; false; \
  elif test $$deck_exit -ne 0; then echo "FAIL $(3): the deck exited with $$deck_exit"; tail -n 5 $(1)/$(2).log; false; \
  else $(CHECK_PYTHON) checks/antenna_report.py --report $(1)/$(2).lyrdb --top $(3); fi

antenna-strict: $(check_antenna_deck)
	@$(call check_require,$(CHECK_LANE_FILLED_GDS) $(CHECK_TOP_FILLED_GDS))
	@$(call check_identify,$(CHECK_LANE_FILLED_GDS) $(CHECK_TOP_FILLED_GDS))
	@{ $(call check_antenna_run,$(check_antenna),lane,$(CHECK_LANE_FILLED_GDS),dsr_lane,$(CHECK_ANTENNA_LIMIT)); } & \
	{ $(call check_antenna_run,$(check_antenna),top,$(CHECK_TOP_FILLED_GDS),isabela_dsr,$(CHECK_ANTENNA_LIMIT)); } & \
	wait; \
	status=0; \
	{ $(call check_antenna_judge,$(check_antenna),lane,dsr_lane,$(CHECK_ANTENNA_LIMIT)); } || status=1; \
	{ $(call check_antenna_judge,$(check_antenna),top,isabela_dsr,$(CHECK_ANTENNA_LIMIT)); } || status=1; \
	test $$status -eq 0

# an input on a long Metal2 wire whose driver joins on Metal3, a wrong top cell, and a limit too short
check_antenna_bad = $(check_antenna)/bad
check_antenna_cells = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

antenna-strict-bad: $(check_antenna_deck)
	@mkdir -p $(check_antenna_bad)
	@$(call check_require,$(check_antenna_cells) $(check_layer_map))
	@$(CHECK_PYTHON) tests/cases/antenna_fault/make_gds.py --cells $(check_antenna_cells) --map $(check_layer_map) \
	  --out $(check_antenna_bad)/antenna_fault.gds > $(check_antenna_bad)/make_gds.log 2>&1 \
	  || { cat $(check_antenna_bad)/make_gds.log >&2; exit 1; }
	@missed=0; \
	$(call check_expect,antenna_fault,^FAIL Ant.b_Metal2: 2 markers$(check_comma) worst ratio 6[0-9][0-9]\.,$(call check_antenna_run,$(check_antenna_bad),fault,$(check_antenna_bad)/antenna_fault.gds,antenna_fault,60); $(call check_antenna_judge,$(check_antenna_bad),fault,antenna_fault,60)); \
	$(call check_expect,wrong_top,^FAIL isabela_dsr: the deck exited with [1-9],$(call check_antenna_run,$(check_antenna_bad),wrong_top,$(check_antenna_bad)/antenna_fault.gds,isabela_dsr,60); $(call check_antenna_judge,$(check_antenna_bad),wrong_top,isabela_dsr,60)); \
	$(call check_expect,time_limit,^FAIL antenna_fault: time-out,$(call check_antenna_run,$(check_antenna_bad),time_limit,$(check_antenna_bad)/antenna_fault.gds,antenna_fault,0.5); $(call check_antenna_judge,$(check_antenna_bad),time_limit,antenna_fault,0.5)); \
	test $$missed -eq 0

.PHONY: fill-flat fill-flat-bad

# the kit's fill rules over the filled GDS of both levels, the top with its lanes as drawn

check_fill = $(CHECKS_BUILD)/fill_flat
check_fill_runner = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
check_fill_tables = metalnfiller topmetal1filler topmetal2filler
CHECK_FILL_LIMIT ?= 360

# $(call check_fill_report,DIR,NAME,GDS,TOP) is where the runner merges the reports of its tables
check_fill_report = $(1)/$(2)/$(basename $(notdir $(3)))_$(4)_full.lyrdb

# $(call check_fill_run,DIR,NAME,GDS,TOP,LIMIT) runs the tables into DIR/NAME and writes the exit status and
# seconds to DIR/NAME.status. The runner exits with 1 on markers and on errors alike, so its log and report
# decide.
check_fill_run = rm -rf $(1)/$(2) $(1)/$(2).status; start=$$(date +%s); \
  timeout -k 30 $(5) $(CHECK_PYTHON) $(check_fill_runner) --path=$(3) --topcell=$(4) $(addprefix --table=,$(check_fill_tables)) \
  --run_dir=$(1)/$(2) --mp=4 --density_thr=$(CHECK_THREADS) > $(1)/$(2).log 2>&1; \
  echo "$$? $$(( $$(date +%s) - start ))" > $(1)/$(2).status

# $(call check_fill_judge,DIR,NAME,REPORT,TOP,LIMIT) passes on a finished run and a report without markers
check_fill_judge = read -r runner_exit runner_seconds < $(1)/$(2).status || { echo "FAIL $(4): the runner left no status"; false; } \
  && echo "$@: $(4) $$runner_seconds s" \
  && if test $$runner_exit -eq 124; then echo "FAIL $(4): time-out, the runner reached its limit of $(5) s"; false; \
  elif test $$runner_exit -gt 1; then echo "FAIL $(4): the runner exited with $$runner_exit"; tail -n 5 $(1)/$(2).log; false; \
  else $(CHECK_PYTHON) checks/drc_report.py --log $(1)/$(2).log --report $(3) --top $(4) $(addprefix --table ,$(check_fill_tables)); fi

fill-flat:
	@mkdir -p $(check_fill)
	@$(call check_require,$(check_fill_runner) $(CHECK_LANE_FILLED_GDS) $(CHECK_TOP_FILLED_GDS))
	@$(call check_identify,$(CHECK_LANE_FILLED_GDS) $(CHECK_TOP_FILLED_GDS))
	@$(call check_fill_run,$(check_fill),lane,$(CHECK_LANE_FILLED_GDS),dsr_lane,$(CHECK_FILL_LIMIT))
	@$(call check_fill_run,$(check_fill),top,$(CHECK_TOP_FILLED_GDS),isabela_dsr,$(CHECK_FILL_LIMIT))
	@status=0; \
	{ $(call check_fill_judge,$(check_fill),lane,$(call check_fill_report,$(check_fill),lane,$(CHECK_LANE_FILLED_GDS),dsr_lane),dsr_lane,$(CHECK_FILL_LIMIT)); } || status=1; \
	{ $(call check_fill_judge,$(check_fill),top,$(call check_fill_report,$(check_fill),top,$(CHECK_TOP_FILLED_GDS),isabela_dsr),isabela_dsr,$(CHECK_FILL_LIMIT)); } || status=1; \
	test $$status -eq 0

# a drawn TopMetal2 wire across the south-east lane, the report without two rules, the lane named as the top,
# and a limit too short
check_fill_bad = $(check_fill)/bad
check_fill_cases = tests/cases/fill_flat
check_fill_wire = $(check_fill_bad)/tm2_wire.gds
check_fill_wire_report = $(call check_fill_report,$(check_fill_bad),tm2_wire,$(check_fill_wire),isabela_dsr)

fill-flat-bad:
	@mkdir -p $(check_fill_bad)
	@$(call check_require,$(check_fill_runner) $(CHECK_LANE_FILLED_GDS) $(CHECK_TOP_FILLED_GDS) $(check_layer_map))
	@$(CHECK_PYTHON) $(check_fill_cases)/tm2_wire.py --gds $(CHECK_TOP_FILLED_GDS) --map $(check_layer_map) \
	  --out $(check_fill_wire) > $(check_fill_bad)/tm2_wire_gds.log 2>&1 || { cat $(check_fill_bad)/tm2_wire_gds.log >&2; exit 1; }
	@cat $(check_fill_bad)/tm2_wire_gds.log
	@$(call check_fill_run,$(check_fill_bad),tm2_wire,$(check_fill_wire),isabela_dsr,$(CHECK_FILL_LIMIT))
	@test -s $(check_fill_wire_report) || { echo "$@: the runner wrote no report of tm2_wire" >&2; tail -n 5 $(check_fill_bad)/tm2_wire.log >&2; exit 1; }
	@$(call check_edit,$(check_fill_cases)/missing_rules.sed,$(check_fill_wire_report),$(check_fill_bad)/missing_rules.lyrdb)
	@missed=0; \
	$(call check_expect,tm2_wire,^FAIL TM2Fil.c: [1-9][0-9]* markers,$(call check_fill_judge,$(check_fill_bad),tm2_wire,$(check_fill_wire_report),isabela_dsr,$(CHECK_FILL_LIMIT))); \
	$(call check_expect,missing_rules,^FAIL isabela_dsr: the report lacks 2 of 14 rules,$(call check_fill_judge,$(check_fill_bad),tm2_wire,$(check_fill_bad)/missing_rules.lyrdb,isabela_dsr,$(CHECK_FILL_LIMIT))); \
	$(call check_expect,wrong_top,^FAIL isabela_dsr: the runner crashed in,$(call check_fill_run,$(check_fill_bad),wrong_top,$(CHECK_LANE_FILLED_GDS),isabela_dsr,60); $(call check_fill_judge,$(check_fill_bad),wrong_top,$(call check_fill_report,$(check_fill_bad),wrong_top,$(CHECK_LANE_FILLED_GDS),isabela_dsr),isabela_dsr,60)); \
	$(call check_expect,time_limit,^FAIL isabela_dsr: time-out,$(call check_fill_run,$(check_fill_bad),time_limit,$(check_fill_wire),isabela_dsr,5); $(call check_fill_judge,$(check_fill_bad),time_limit,$(call check_fill_report,$(check_fill_bad),time_limit,$(check_fill_wire),isabela_dsr),isabela_dsr,5)); \
	test $$missed -eq 0

# every check and every bad input, each in its own make
own_checks := cycle-match cycle-match-bad four-state four-state-bad scan-shift scan-shift-bad latency latency-bad \
  flat-timing flat-timing-bad tm2-spacing tm2-spacing-bad top-floorplan top-floorplan-bad \
  antenna-strict antenna-strict-bad fill-flat fill-flat-bad

# Make runs the loop below even in a dry run, since it calls make, and a dry run must write no summary.
make_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

own-checks:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/summary.txt
	@for check in $(own_checks); do \
	  echo "== $$check"; \
	  start=$$(date +%s.%N); \
	  $(MAKE) --no-print-directory $$check; status=$$?; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	  result=PASS; test $$status -eq 0 || result=FAIL; \
	  $(if $(make_dry_run),,printf '%-18s %-6s %8s\n' $$check $$result $$seconds >> $(CHECKS_BUILD)/summary.txt;) \
	done
	@echo
	@printf '%-18s %-6s %8s\n' check result seconds
	@cat $(CHECKS_BUILD)/summary.txt
	@passed=$$(grep -c ' PASS ' $(CHECKS_BUILD)/summary.txt); failed=$$(grep -c ' FAIL ' $(CHECKS_BUILD)/summary.txt); \
	  echo "own-checks: $$passed passed, $$failed failed"; test $$failed -eq 0
