# release 1.1 testbench, every run on the IHP RTL and the REVISION and register runs on the sky130 RTL

BENCH_ECO_BUILD ?= build/tb11
BENCH_ECO_DESIGN ?= eco/design.json
bench_eco_files := tb/dsr_reference.sv eco/tb/isabela_dsr_tb.sv

# sources and sign-off runs of the design description, one run a word with its plusargs joined by commas
bench_eco_json := $(wildcard $(BENCH_ECO_DESIGN))
bench_eco_rtl := $(if $(bench_eco_json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(bench_eco_json)))
bench_eco_signoff_runs := $(if $(bench_eco_json),$(shell python3 -c 'import json, sys; print(" ".join(",".join(word.lstrip("+") for word in run.split()) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(bench_eco_json)))
BENCH_ECO_RUNS ?= $(bench_eco_signoff_runs) test=revision

# sky130 wrappers and revision code in place of IHP's, with the kit's cell and SRAM models
bench_eco_sky130_rtl := $(patsubst rtl/ihp/%,rtl/sky130/%,$(patsubst eco/rtl/ihp/%,eco/rtl/sky130/%,$(bench_eco_rtl)))
bench_eco_sky130_libs := $(PDK_ROOT)/sky130A/libs.ref
bench_eco_sky130_models := $(bench_eco_sky130_libs)/sky130_fd_sc_hd/verilog/primitives.v \
  $(bench_eco_sky130_libs)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(bench_eco_sky130_libs)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(bench_eco_sky130_libs)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
BENCH_ECO_SKY130_RUNS ?= test=revision,kit=sky130 test=registers,kit=sky130 test=resets,kit=sky130

# $(call bench_eco,BUILD,RTL,MODELS or empty,RUNS) runs the bench of mk/bench.mk on other sources, and
# $(call bench_eco_binary,BUILD,RTL,MODELS or empty) only builds it
bench_eco = $(MAKE) --no-print-directory bench BENCH_BUILD=$(1) BENCH_RTL="$(2)" BENCH_FILES="$(bench_eco_files)" \
  $(if $(3),BENCH_MODELS="$(3)") BENCH_RUNS="$(4)"
bench_eco_binary = $(MAKE) --no-print-directory $(1)/verilator/V$(BENCH_TOP) BENCH_BUILD=$(1) BENCH_RTL="$(2)" \
  BENCH_FILES="$(bench_eco_files)" $(if $(3),BENCH_MODELS="$(3)")

# $(call bench_eco_expect,LABEL,BINARY,RUN,PATTERN,LOG) counts a run that does not fail with PATTERN as missed
bench_eco_expect = $(2) +$$(echo $(3) | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $(5) 2>&1; \
  if grep -q '^BENCH FAIL' $(5) && grep -qE "$(4)" $(5); then \
    echo "$@: $(1) caught: $$(grep -m 1 -oE "$(4)" $(5))"; \
  else \
    echo "$@: $(1) was not caught, see $(5)"; missed=$$((missed + 1)); \
  fi

.PHONY: bench-eco bench-eco-sky130 bench-eco-kit-bad bench-eco-revision-bad bench-eco-mutants-bad bench-eco-sources

bench-eco-sources:
	@test -n "$(bench_eco_rtl)" || { echo "$@: no sources in $(BENCH_ECO_DESIGN)" >&2; exit 1; }

bench-eco: bench-eco-sources
	@$(call bench_eco,$(BENCH_ECO_BUILD)/ihp,$(bench_eco_rtl),,$(BENCH_ECO_RUNS))

bench-eco-sky130: bench-eco-sources
	@test -n "$(PDK_ROOT)" || { echo "$@: PDK_ROOT is not set" >&2; exit 1; }
	@$(call bench_eco,$(BENCH_ECO_BUILD)/sky130,$(bench_eco_sky130_rtl),$(bench_eco_sky130_models),$(BENCH_ECO_SKY130_RUNS))

# each build told that it is the other kit's
bench_eco_kit_cases := tests/cases/revision_kit/swapped_kits.txt

bench-eco-kit-bad: bench-eco-sources
	@test -n "$(PDK_ROOT)" || { echo "$@: PDK_ROOT is not set" >&2; exit 1; }
	@$(call bench_eco_binary,$(BENCH_ECO_BUILD)/ihp,$(bench_eco_rtl),)
	@$(call bench_eco_binary,$(BENCH_ECO_BUILD)/sky130,$(bench_eco_sky130_rtl),$(bench_eco_sky130_models))
	@mkdir -p $(BENCH_ECO_BUILD)/kit_bad
	@cases=0; missed=0; \
	while read -r build run pattern; do \
	  case "$$build" in ''|'#'*) continue ;; esac; \
	  cases=$$((cases + 1)); \
	  $(call bench_eco_expect,$$build build with $$run,$(BENCH_ECO_BUILD)/$$build/verilator/V$(BENCH_TOP),$$run,$$pattern,$(BENCH_ECO_BUILD)/kit_bad/$$build.$$run.log); \
	done < $(bench_eco_kit_cases); \
	echo "$@: $$cases cases, $$missed missed"; \
	test $$cases -gt 0 && test $$missed -eq 0

# Faults in the REVISION decode, each an edit of a copy of the 1.1 sources, run on IHP. A copy is
# replaced only when its content changes, so that a second call does not rebuild every case.
bench_eco_decode_cases := $(wildcard tests/cases/revision_decode/*.sed)
bench_eco_decode_sources := eco/rtl/common/dsr_register_file.sv eco/rtl/ihp/revision_code.sv
bench_eco_decode_run := test=revision
bench_eco_decode_failure := REVISION reads 0x[0-9a-f]{8} after the reset released

bench-eco-revision-bad: bench-eco-sources
	@test -n "$(bench_eco_decode_cases)" || { echo "$@: no cases in tests/cases/revision_decode" >&2; exit 1; }
	@missed=0; \
	for case in $(basename $(notdir $(bench_eco_decode_cases))); do \
	  build=$(BENCH_ECO_BUILD)/revision_bad/$$case; \
	  mkdir -p $$build/rtl; \
	  changed=0; \
	  for source in $(bench_eco_decode_sources); do \
	    copy=$$build/rtl/$$(basename $$source); \
	    sed -f tests/cases/revision_decode/$$case.sed $$source > $$copy.new; \
	    cmp -s $$source $$copy.new || changed=$$((changed + 1)); \
	    if cmp -s $$copy.new $$copy; then rm $$copy.new; else mv $$copy.new $$copy; fi; \
	  done; \
	  if [ $$changed -ne 1 ]; then echo "$@: $$case.sed changed $$changed files, not one" >&2; exit 1; fi; \
	  rtl="$(foreach source,$(bench_eco_rtl),$(if $(filter $(source),$(bench_eco_decode_sources)),$$build/rtl/$(notdir $(source)),$(source)))"; \
	  $(call bench_eco_binary,$$build,$$rtl,) || exit 1; \
	  $(call bench_eco_expect,$$case,$$build/verilator/V$(BENCH_TOP),$(bench_eco_decode_run),$(bench_eco_decode_failure),$$build/$(bench_eco_decode_run).log); \
	done; \
	echo "$@: $(words $(bench_eco_decode_cases)) cases, $$missed missed"; \
	test $$missed -eq 0

# Survivors of sign-off's mutant draw, each an edit of a copy of the 1.1 sources, and the run that
# must now catch it in Verilator, where sign-off runs its mutants
bench_eco_mutant_cases ?= tests/cases/mutants/mutants.txt

bench-eco-mutants-bad: bench-eco-sources
	@cases=0; missed=0; \
	while read -r mutant run pattern; do \
	  case "$$mutant" in ''|'#'*) continue ;; esac; \
	  cases=$$((cases + 1)); \
	  build=$(BENCH_ECO_BUILD)/mutants/$$mutant; \
	  mkdir -p $$build/rtl; \
	  rtl=""; changed=0; \
	  for source in $(bench_eco_rtl); do \
	    copy=$$build/rtl/$$(basename $$source); \
	    sed -f $(dir $(bench_eco_mutant_cases))$$mutant.sed $$source > $$copy.new; \
	    if cmp -s $$source $$copy.new; then \
	      rm $$copy.new; rtl="$$rtl $$source"; \
	    else \
	      changed=$$((changed + 1)); rtl="$$rtl $$copy"; \
	      if cmp -s $$copy.new $$copy; then rm $$copy.new; else mv $$copy.new $$copy; fi; \
	    fi; \
	  done; \
	  if [ $$changed -ne 1 ]; then echo "$@: $$mutant.sed changed $$changed files, not one" >&2; exit 1; fi; \
	  $(call bench_eco_binary,$$build,$$rtl,) < /dev/null || exit 1; \
	  $(call bench_eco_expect,$$mutant,$$build/verilator/V$(BENCH_TOP),$$run,$$pattern,$$build/$$run.log); \
	done < $(bench_eco_mutant_cases); \
	echo "$@: $$cases mutants, $$missed missed"; \
	test $$cases -gt 0 && test $$missed -eq 0
