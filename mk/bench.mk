# top-level testbench, every run in Verilator (bench) and in the simulator (bench-sim)

bench_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef SIMULATOR
include $(bench_root)/tools/tools.mk
endif
include $(bench_root)/tools/bench.mk

BENCH_TOP := isabela_dsr_tb
BENCH_BUILD ?= build/bench
BENCH_FILES := tb/dsr_reference.sv tb/isabela_dsr_tb.sv
BENCH_PERIOD_NS ?= 9.615
BENCH_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

# one run a word, its plusargs joined by commas
BENCH_RUNS ?= test=workload test=registers test=resets \
  test=resets,seed=7,verilator+rand+reset+2,verilator+seed+7 test=framing test=stalls \
  test=stalls,seed=3 test=range test=geometry test=stacks test=credit test=two_closes

# sources from the design description when it exists, else the package, the units and the wrappers
bench_json := $(firstword $(wildcard designs/isabela_dsr.json design.json))
ifneq ($(bench_json),)
BENCH_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(bench_json))
else
bench_common = $(wildcard rtl/common/*.sv)
BENCH_RTL ?= $(filter %_pkg.sv,$(bench_common)) $(filter-out %_pkg.sv,$(bench_common)) $(wildcard rtl/ihp/*.sv)
endif

# the kit's models of the cells and memories in the wrappers
bench_cells := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench_memories := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS ?= $(bench_cells)/sg13g2_udp.v $(bench_cells)/sg13g2_stdcell.v \
  $(bench_memories)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(bench_memories)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(bench_memories)/RM_IHPSG13_2P_256x16_c2_bm_bist.v

bench_binary := $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

# a run passes when it exits 0, its last BENCH line is BENCH PASS and it printed no BENCH FAIL
define bench_judge
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$(1)/$$run.log; \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  $(2) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	  if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $$log && \
	     [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "PASS $$run ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run ($$seconds s), see $$log"; \
	  fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: bench bench-sim

$(bench_binary): $(BENCH_RTL) $(BENCH_FILES) mk/bench.mk
	@mkdir -p $(@D)
	verilator --binary --timing --assert -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  $(BENCH_DEFINES) --top-module $(BENCH_TOP) -Mdir $(@D) -o V$(BENCH_TOP) \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || { grep -E '^%Error' $(BENCH_BUILD)/verilator.log >&2; exit 1; }

bench: $(bench_binary)
	@mkdir -p $(BENCH_BUILD)/bench
	$(call bench_judge,bench,$(bench_binary) $$plusargs)

bench-sim:
	@mkdir -p $(BENCH_BUILD)/bench-sim
	$(call bench_judge,bench-sim,$(call bench_simulate,$$plusargs))
