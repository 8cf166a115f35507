ci_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef SYNTH_RUN
include $(ci_root)/tools/tools.mk
endif
include $(ci_root)/tools/equivalence.mk

# another folder keeps a measured run apart from the working builds
CI_BUILD ?= build
CI_THREADS ?= 4

# mutants since the testbench passes, coverage since RTL freeze
CI_MUTANTS ?= 1
CI_COVERAGE ?= 1

comma := ,
ci_later_checks = $(if $(CI_MUTANTS),$(comma)mutants)$(if $(CI_COVERAGE),$(comma)coverage)
ci_signoff = TMPDIR=/tmp signoff

# a run passes on exit 0 with the verdict SIGNOFF PARTIAL, and every check line PASS or N/A
define signoff_judge
	@mkdir -p $(dir $(3))
	@echo "signoff $(1) $(2), out $(3)"
	@$(ci_signoff) run $(1) $(2) --out $(3) -j $(CI_THREADS) > $(3).log 2>&1; status=$$?; \
	  grep -E '^[A-Z][A-Z/]* ' $(3).log; \
	  bad=$$(grep -E '^[A-Z][A-Z/]* ' $(3).log | grep -cvE '^(PASS|N/A|SIGNOFF) '); \
	  verdict=$$(grep -E '^SIGNOFF ' $(3).log | tail -n 1); \
	  case "$$verdict" in "SIGNOFF PARTIAL"*) ;; *) bad=$$((bad + 1)) ;; esac; \
	  test $$status -eq 0 && test $$bad -eq 0 \
	  || { echo "signoff $(1) $(2): exit $$status, $$bad checks or verdicts short of a pass, see $(3).log" >&2; exit 1; }
endef

.PHONY: function-top function-lane function-top-1.3 function-lane-1.3 function-top-eco function-lane-eco check-placed-lane check-placed-lane-bad early-lane early-top early-top-database early-top-1.3 ci

# functional checks on each level
function-top:
	$(call signoff_judge,signoff/isabela_dsr.toml,--only lock$(comma)design$(comma)bench$(ci_later_checks),$(CI_BUILD)/signoff/ci_top)

# The lane's bench is the top's testbench with the lane as dut.u_lane0, so its runs are
# left to function-top rather than repeated here.
function-lane:
	$(call signoff_judge,signoff/dsr_lane.toml,--only lock$(comma)design$(ci_later_checks),$(CI_BUILD)/signoff/ci_lane)

# Release 1.3's sources. 1.0's and 1.1's keep their bench but leave mutants and coverage to 1.3's.
function-top-1.3:
	$(call signoff_judge,release/1.3/signoff/isabela_dsr.toml,--only lock$(comma)design$(comma)bench$(ci_later_checks),$(CI_BUILD)/signoff/ci_top_1.3)

function-lane-1.3:
	$(call signoff_judge,release/1.3/signoff/dsr_lane.toml,--only lock$(comma)design$(ci_later_checks),$(CI_BUILD)/signoff/ci_lane_1.3)

function-top-eco:
	$(call signoff_judge,eco/signoff/isabela_dsr.toml,--only lock$(comma)design$(comma)bench$(ci_later_checks),$(CI_BUILD)/signoff/ci_top_eco)

function-lane-eco:
	$(call signoff_judge,eco/signoff/dsr_lane.toml,--only lock$(comma)design$(ci_later_checks),$(CI_BUILD)/signoff/ci_lane_eco)

# placed lane: endpoints, constraint names, macros and supplies
placed_checks = $(lane_env) $(ROUTER_RUN) flow/common/placed_checks.tcl

check-placed-lane: place-lane
	@mkdir -p $(LANE_BUILD)/checks
	@echo "$(LANE) placed: $(LANE_BUILD)/placed.odb, $(LANE_SDC)"
	@CHECK_DB=$(LANE_BUILD)/placed.odb CHECK_SDC="$(LANE_SDC)" $(placed_checks) > $(LANE_BUILD)/checks/placed_checks.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(LANE_BUILD)/checks/placed_checks.log; \
	  test $$status -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(LANE_BUILD)/checks/placed_checks.log \
	  || { echo "check-placed-lane: exit $$status, see $(LANE_BUILD)/checks/placed_checks.log" >&2; exit 1; }

# each case is a fault script that writes a database, or an SDC read as a mode of its own
placed_cases := tests/cases/placed_checks
check-placed-lane-bad: place-lane
	@rm -rf $(LANE_BUILD)/placed_faults
	@mkdir -p $(LANE_BUILD)/placed_faults
	@missed=0; \
	for case in $$(awk '{ print $$1 }' $(placed_cases)/expected.txt | sort -u); do \
	  out=$(LANE_BUILD)/placed_faults/$$case; db=$(LANE_BUILD)/placed.odb; sdc="$(LANE_SDC)"; \
	  if [ -f $(placed_cases)/$$case.tcl ]; then \
	    db=$$out.odb; \
	    $(lane_env) BAD_DB=$$db $(ROUTER_RUN) $(placed_cases)/$$case.tcl > $$out.fault.log 2>&1 \
	      || { echo "check-placed-lane-bad: $$case could not be put in, see $$out.fault.log"; missed=1; continue; }; \
	  elif [ -f $(placed_cases)/$$case.sdc ]; then \
	    sdc="$$sdc $(placed_cases)/$$case.sdc"; \
	  else \
	    echo "check-placed-lane-bad: no fault script or SDC for $$case"; missed=1; continue; \
	  fi; \
	  CHECK_DB=$$db CHECK_SDC="$$sdc" $(placed_checks) > $$out.log 2>&1; status=$$?; \
	  grep '^FAIL ' $$out.log | sed "s/^/$$case: /"; \
	  test $$status -eq 1 || { echo "check-placed-lane-bad: $$case ended with exit $$status"; missed=1; }; \
	  for item in $$(awk -v name=$$case '$$1 == name { print $$2 }' $(placed_cases)/expected.txt); do \
	    grep -q "^FAIL $$item: " $$out.log || { echo "check-placed-lane-bad: $$case, $$item was not caught"; missed=1; }; \
	  done; \
	done; \
	test $$missed -eq 0 && echo "check-placed-lane-bad: every fault was caught"

# constraints and taps before routing
early-lane: place-lane
	$(call signoff_judge,signoff/dsr_lane.toml,--early $(LANE_BUILD)/placed.def,$(CI_BUILD)/signoff/early_lane)

# the top is judged on its placement where one exists, else on its synthesized netlist
early-top:
	@if [ -f $(TOP_BUILD)/placed.def ]; then database=$(TOP_BUILD)/placed.def; \
	else $(MAKE) --no-print-directory place-lane synth-top || exit 1; database=$(TOP_BUILD)/synth.v; fi; \
	$(MAKE) --no-print-directory early-top-database EARLY_TOP_DATABASE=$$database

early-top-database:
	$(call signoff_judge,$(EARLY_TOP_CONFIG),--early $(EARLY_TOP_DATABASE),$(CI_BUILD)/signoff/$(EARLY_TOP_OUT))

EARLY_TOP_CONFIG ?= signoff/isabela_dsr.toml
EARLY_TOP_OUT ?= early_top

# the 1.3 top, on its placement where one exists, else on its synthesized netlist
early-top-1.3:
	@if [ -f $(R13_PNR)/placed.def ]; then database=$(R13_PNR)/placed.def; \
	else $(MAKE) --no-print-directory place-lane || exit 1; \
	  $(MAKE) --no-print-directory synth-top $(r13_pnr_vars) || exit 1; database=$(R13_PNR)/synth.v; fi; \
	$(MAKE) --no-print-directory early-top-database EARLY_TOP_DATABASE=$$database EARLY_TOP_CONFIG=release/1.3/signoff/isabela_dsr.toml \
	  EARLY_TOP_OUT=early_top_1.3

# every step runs, each in its own make, and any failure fails ci
ci_steps := make-rules make-rules-bad function-top-1.3 function-lane-1.3 model-formal-lane3 bench-1.3-geometry-1.2 bench-1.3-split \
  bench-1.3-split-1.2 bench-1.3-sweep-1.1 function-top-eco function-lane-eco bench-eco-sky130 bench-eco-kit-bad \
  function-top function-lane place-lane check-lane check-lane-bad check-placed-lane check-placed-lane-bad equivalence-lane \
  early-lane early-top-1.3
ci_released_steps := function-top function-lane function-top-eco function-lane-eco
ci_make_vars = CI_BUILD=$(CI_BUILD) LANE_BUILD=$(CI_BUILD)/dsr_lane BENCH_ECO_BUILD=$(CI_BUILD)/tb11 BENCH_R13_BUILD=$(CI_BUILD)/tb13 \
  TOP_BUILD=$(CI_BUILD)/isabela_dsr LANE_VIEW_DB=$(CI_BUILD)/dsr_lane/placed.odb \
  R13_PNR=$(CI_BUILD)/r13/pnr R13_LANE_VIEW_DB=$(CI_BUILD)/dsr_lane/placed.odb MAKE_RULES_BUILD=$(CI_BUILD)/make_rules \
  SYNTH_THREADS=$(CI_THREADS) ROUTER_THREADS=$(CI_THREADS) EQUIVALENCE_THREADS=$(CI_THREADS)
ci_make = $(MAKE) --no-print-directory $(ci_make_vars)

ci:
	@mkdir -p $(CI_BUILD)/ci
	@rm -f $(CI_BUILD)/ci/summary.txt
	@for step in $(ci_steps); do \
	  echo "== $$step"; \
	  start=$$(date +%s.%N); \
	  $(ci_make) $$step $$(case " $(ci_released_steps) " in *" $$step "*) echo CI_MUTANTS= CI_COVERAGE= ;; esac); status=$$?; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	  result=PASS; test $$status -eq 0 || result=FAIL; \
	  printf '%-24s %-6s %8s\n' $$step $$result $$seconds >> $(CI_BUILD)/ci/summary.txt; \
	done
	@echo
	@printf '%-24s %-6s %8s\n' step result seconds
	@cat $(CI_BUILD)/ci/summary.txt
	@awk '{ total += $$3 } END { printf "%-24s %-6s %8.1f\n", "total", "", total }' $(CI_BUILD)/ci/summary.txt
	@passed=$$(grep -c ' PASS ' $(CI_BUILD)/ci/summary.txt); failed=$$(grep -c ' FAIL ' $(CI_BUILD)/ci/summary.txt); \
	  echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0
