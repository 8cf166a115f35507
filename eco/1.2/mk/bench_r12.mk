# release 1.2 testbench: the sign-off runs of eco/1.2/design.json on the 1.2 RTL in both simulators,
# the dropped_first sweep on the 1.1 RTL, faults of the release rule, the held cam_first bound and
# coverage against 1.1's runs

BENCH_R12_BUILD ?= build/tb12
BENCH_R12_DESIGN ?= eco/1.2/design.json
bench_r12_cases := tests/cases/bench_r12

# sources, bench files and sign-off runs of the description, one run a word with its plusargs joined by commas
bench_r12_json := $(wildcard $(BENCH_R12_DESIGN))
bench_r12_rtl := $(if $(bench_r12_json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(bench_r12_json)))
bench_r12_files := $(if $(bench_r12_json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(bench_r12_json)))
bench_r12_runs := $(if $(bench_r12_json),$(shell python3 -c 'import json, sys; print(" ".join(",".join(word.lstrip("+") for word in run.split()) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(bench_r12_json)))

# the patched pixel distribution that rtl-1.2 writes
bench_r12_pixel := build/r12/rtl/dsr_pixel_distribution.sv

# the run that holds the sweep, the REVISION that the runs expect, and the 1.1 sources, whose
# REVISION is the kit's value
bench_r12_comma := ,
bench_r12_sweep_run := $(filter test=two_closes%,$(bench_r12_runs))
bench_r12_revision := $(filter revision=%,$(subst $(bench_r12_comma), ,$(bench_r12_sweep_run)))
bench_r12_rtl_1.1 := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/design.json)

# $(call bench_r12_make,GOAL,BUILD,RTL,RUNS) runs bench or bench-sim of mk/bench.mk with the 1.2 bench files
bench_r12_make = $(MAKE) --no-print-directory $(1) BENCH_BUILD=$(2) BENCH_RTL="$(3)" BENCH_FILES="$(bench_r12_files)" \
  BENCH_RUNS="$(4)"

# $(call bench_r12_copy,CASE,COPY) writes the 1.2 pixel distribution with a fault, and keeps an unchanged
# copy, so that Verilator does not build it again
bench_r12_copy = mkdir -p $$(dirname $(2)) && sed -f $(bench_r12_cases)/$(1).sed $(bench_r12_pixel) > $(2).new \
  && { if cmp -s $(bench_r12_pixel) $(2).new; then echo "$@: $(1).sed changes nothing" >&2; rm $(2).new; exit 1; fi; } \
  && { if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi; }

.PHONY: bench-1.2 bench-1.2-sources bench-1.2-sweep-1.1 bench-1.2-mutants-bad bench-1.2-bound-bad bench-1.2-sweep-bad \
  bench-1.2-coverage

bench-1.2-sources: rtl-1.2
	@test -n "$(bench_r12_rtl)" && test -n "$(bench_r12_files)" \
	  || { echo "$@: no sources or bench files in $(BENCH_R12_DESIGN)" >&2; exit 1; }
	@test $(words $(bench_r12_runs)) -eq 12 || { echo "$@: $(BENCH_R12_DESIGN) lists $(words $(bench_r12_runs)) runs, not 12" >&2; exit 1; }
	@test -n "$(filter $(bench_r12_pixel),$(bench_r12_rtl))" \
	  || { echo "$@: $(BENCH_R12_DESIGN) does not name $(bench_r12_pixel)" >&2; exit 1; }
	@test $(words $(bench_r12_sweep_run)) -eq 1 || { echo "$@: no single two_closes run in $(BENCH_R12_DESIGN)" >&2; exit 1; }

# both simulators run even when the first fails
bench-1.2: bench-1.2-sources
	@failed=0; \
	for goal in bench bench-sim; do \
	  $(call bench_r12_make,$$goal,$(BENCH_R12_BUILD)/r12,$(bench_r12_rtl),$(bench_r12_runs)) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# The sweep on the 1.1 RTL must fail in both simulators, and each log must hold every pattern listed
# for its simulator. Verilator stops at lane 3's close assertion, and the simulator goes on to the
# testbench's own comparison.
bench_r12_sweep_1.1 := $(BENCH_R12_BUILD)/sweep_1.1
bench_r12_sweep_1.1_run := $(subst $(bench_r12_comma)$(bench_r12_revision),,$(bench_r12_sweep_run))

bench-1.2-sweep-1.1: bench-1.2-sources
	@for goal in bench bench-sim; do \
	  if $(call bench_r12_make,$$goal,$(bench_r12_sweep_1.1),$(bench_r12_rtl_1.1),$(bench_r12_sweep_1.1_run)); then \
	    echo "$@: $$goal passed the sweep on the 1.1 RTL"; exit 1; \
	  fi; \
	done
	@missed=0; \
	while read -r goal pattern; do \
	  case "$$goal" in ''|'#'*) continue ;; esac; \
	  log=$(bench_r12_sweep_1.1)/$$goal/$(bench_r12_sweep_1.1_run).log; \
	  line=$$(grep -m 1 -E "$$pattern" $$log); \
	  if [ -n "$$line" ]; then echo "$@: $$goal: $$line"; \
	  else echo "$@: $$goal: no line matches $$pattern, see $$log"; missed=$$((missed + 1)); fi; \
	done < $(bench_r12_cases)/sweep_1.1.txt; \
	test $$missed -eq 0

# $(call bench_r12_verilate,BUILD,RTL,BENCH FILES,OPTIONS) builds BUILD/obj/V$(BENCH_TOP) when it is missing,
# was built with other options or is older than an input
bench_r12_verilate = binary=$(1)/obj/V$(BENCH_TOP); mkdir -p $(1)/obj; echo "$(4)" > $(1)/obj/options.new; \
  if [ ! -x $$binary ] || ! cmp -s $(1)/obj/options.new $(1)/obj/options \
     || [ -n "$$(find $(2) $(3) -newer $$binary)" ]; then \
    verilator --binary --timing $(4) -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      $(BENCH_DEFINES) --top-module $(BENCH_TOP) -Mdir $(1)/obj -o V$(BENCH_TOP) $(2) $(BENCH_MODELS) $(3) \
      > $(1)/verilator.log 2>&1 || { grep -E '^%Error' $(1)/verilator.log >&2; exit 1; }; \
  fi; \
  mv $(1)/obj/options.new $(1)/obj/options

# $(call bench_r12_runs_of,BUILD,RUNS,OPTIONS) runs BUILD's binary once a run, the log in BUILD/RUN.log, and
# sets failed to the runs that do not pass: exit 0, the last BENCH line BENCH PASS and no BENCH FAIL
bench_r12_runs_of = failed=""; \
  for run in $(2); do \
    log=$(1)/$$run.log; \
    $(1)/obj/V$(BENCH_TOP) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) $(3) < /dev/null > $$log 2>&1 \
      && ! grep -q '^BENCH FAIL' $$log && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] \
      || failed="$$failed $$run"; \
  done

# Faults of the release rule, each in a copy of the 1.2 pixel distribution, through every sign-off
# run in Verilator with the RTL's assertions off, since sign-off runs its mutants on RTL without
# them. The runs that fail are reported, and the run listed for the fault must be one of them, with
# the listed message.
bench-1.2-mutants-bad: bench-1.2-sources
	@cases=0; missed=0; \
	while read -r fault run pattern; do \
	  case "$$fault" in ''|'#'*) continue ;; esac; \
	  cases=$$((cases + 1)); \
	  build=$(BENCH_R12_BUILD)/mutants/$$fault; \
	  copy=$$build/rtl/dsr_pixel_distribution.sv; \
	  ( $(call bench_r12_copy,$$fault,$$copy) ) || exit 1; \
	  ( $(call bench_r12_verilate,$$build,$(subst $(bench_r12_pixel),$$copy,$(bench_r12_rtl)),$(bench_r12_files),) ) \
	    || exit 1; \
	  $(call bench_r12_runs_of,$$build,$(bench_r12_runs),+verilator+noassert); \
	  echo "$@: $$fault fails$${failed:- no run}"; \
	  line=$$(grep -m 1 -E "$$pattern" $$build/$$run.log); \
	  if echo "$$failed " | grep -qF " $$run " && [ -n "$$line" ]; then \
	    echo "$@: $$fault caught by $$run: $$line"; \
	  else \
	    echo "$@: $$fault was not caught by $$run with $$pattern, see $$build/$$run.log"; missed=$$((missed + 1)); \
	  fi; \
	done < $(bench_r12_cases)/mutants.txt; \
	echo "$@: $$cases faults, $$missed missed"; \
	test $$cases -gt 0 && test $$missed -eq 0

# a copy whose held cam_first is never let go must fail the sweep's run on the bound first
bench_r12_bound_failure := cam_first held since cycle [0-9]+ not let go within [0-9]+ cycles of the words its credit waits for

bench-1.2-bound-bad: bench-1.2-sources
	@build=$(BENCH_R12_BUILD)/bound_bad; \
	copy=$$build/rtl/dsr_pixel_distribution.sv; \
	( $(call bench_r12_copy,never_release,$$copy) ) || exit 1; \
	rtl="$(subst $(bench_r12_pixel),$$copy,$(bench_r12_rtl))"; \
	$(call bench_r12_make,bench,$$build,$$rtl,$(bench_r12_sweep_run)) < /dev/null > $$build/runs.log 2>&1; \
	log=$$build/bench/$(bench_r12_sweep_run).log; \
	grep -q '^BENCH FAIL' $$log 2>/dev/null || { echo "$@: the run did not fail, see $$log"; exit 1; }; \
	first=$$(grep -m 1 -E ': cycle [0-9]+: ' $$log); \
	echo "$$first" | grep -qE "$(bench_r12_bound_failure)" \
	  || { echo "$@: the first failure is not the bound: $$first"; exit 1; }; \
	echo "$@: $$first"

# a sweep cut short of the next cam_first must fail on the windows that it never reached
bench_r12_sweep_failure := no step of the sweep had a START window that

bench_r12_short_sweep := test=dropped_first,sweep_last=4$(addprefix $(bench_r12_comma),$(bench_r12_revision))

bench-1.2-sweep-bad: bench-1.2-sources
	@build=$(BENCH_R12_BUILD)/r12; mkdir -p $$build; \
	$(call bench_r12_make,bench,$$build,$(bench_r12_rtl),$(bench_r12_short_sweep)) < /dev/null > $$build/sweep_bad.log 2>&1; \
	log=$$build/bench/$(bench_r12_short_sweep).log; \
	grep -q '^BENCH FAIL' $$log 2>/dev/null || { echo "$@: the short sweep did not fail, see $$log"; exit 1; }; \
	grep -E "$(bench_r12_sweep_failure)" $$log | sed "s/^/$@: /" | grep . \
	  || { echo "$@: the short sweep failed on something else, see $$log"; exit 1; }

# Line, branch and toggle coverage of the RTL over the sign-off runs, with the 1.1 testbench and with
# the 1.2 testbench, both on the 1.2 RTL. The 1.2 runs must cover no fewer points of any kind.
bench_r12_coverage := $(BENCH_R12_BUILD)/coverage
bench_r12_points := eco/1.2/tb/coverage_points.py
bench_r12_coverage_files_1.1 := tb/dsr_reference.sv eco/tb/isabela_dsr_tb.sv

# $(call bench_r12_coverage_run,NAME,BENCH FILES) builds one testbench with coverage and runs every sign-off run
bench_r12_coverage_run = $(call bench_r12_verilate,$(bench_r12_coverage)/$(1),$(bench_r12_rtl),$(2),--assert --coverage-line \
  --coverage-toggle); rm -f $(bench_r12_coverage)/$(1)/*.dat; \
  $(call bench_r12_runs_of,$(bench_r12_coverage)/$(1),$(bench_r12_runs),+verilator+coverage+file+$(bench_r12_coverage)/$(1)/$$run.dat); \
  test -z "$$failed" || { echo "bench-1.2-coverage: the $(1) testbench failed$$failed" >&2; exit 1; }

bench-1.2-coverage: bench-1.2-sources
	@$(call bench_r12_coverage_run,1.1,$(bench_r12_coverage_files_1.1))
	@$(call bench_r12_coverage_run,1.2,$(bench_r12_files))
	@python3 $(bench_r12_points) --sources $(bench_r12_rtl) \
	  --baseline $(bench_r12_coverage)/1.1/*.dat --candidate $(bench_r12_coverage)/1.2/*.dat
