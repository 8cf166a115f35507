# release 1.3 testbench: the sign-off runs of release/1.3/design.json on the 1.3 RTL in both simulators,
# geometry_begin and the reset split against the 1.2 RTL, and the checks of the 1.2 testbench carried over

BENCH_R13_BUILD ?= build/tb13
BENCH_R13_DESIGN ?= release/1.3/design.json
bench_r13_cases := tests/cases/bench_r13

# sources, bench files and sign-off runs of the description, one run a word with its plusargs joined by commas
bench_r13_json := $(wildcard $(BENCH_R13_DESIGN))
bench_r13_rtl := $(if $(bench_r13_json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(bench_r13_json)))
bench_r13_files := $(if $(bench_r13_json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(bench_r13_json)))
bench_r13_runs := $(if $(bench_r13_json),$(shell python3 -c 'import json, sys; print(" ".join(",".join(word.lstrip("+") for word in run.split()) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(bench_r13_json)))

# The 1.2 RTL is the 1.3 list with release 1.2's geometry set-up, register port, top and REVISION.
# The 1.2 top leaves the new stack_begin port of the pixel distribution open.
bench_r13_swaps := release/1.3/rtl/common/dsr_geometry_setup.sv:rtl/common/dsr_geometry_setup.sv \
  release/1.3/rtl/common/dsr_register_port.sv:rtl/common/dsr_register_port.sv \
  release/1.3/rtl/common/isabela_dsr.sv:rtl/common/isabela_dsr.sv \
  release/1.3/rtl/ihp/revision_code.sv:eco/metal/rtl/ihp/revision_code.sv
bench_r13_rtl_1.2 := $(foreach file,$(bench_r13_rtl),$(or $(patsubst $(file):%,%,$(filter $(file):%,$(bench_r13_swaps))),$(file)))
bench_r13_rtl_1.1 := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/design.json)
bench_r13_pixel := release/1.3/rtl/common/dsr_pixel_distribution.sv

# REVISION reads 0x0000_0201 on the 1.3 RTL, 0x0000_0101 on the 1.2 RTL and the kit's value on 1.1
bench_r13_comma := ,
bench_r13_revision := revision=00000201
bench_r13_revision_1.2 := revision=00000101
bench_r13_geometry_run := $(filter test=geometry_begin$(bench_r13_comma)%,$(bench_r13_runs))
bench_r13_sweep_run := $(filter test=two_closes$(bench_r13_comma)%,$(bench_r13_runs))
bench_r13_split_run := test=reset_split,$(bench_r13_revision)

# the white-box runs take the split map of their RTL
bench_r13_split_defines = -DFUNCTIONAL -DUNIT_DELAY= -DDSR_SPLIT_$(subst .,_,$(1)) -Irelease/1.3/tb

# $(call bench_r13_make,GOAL,BUILD,RTL,RUNS) runs bench or bench-sim of mk/bench.mk with the 1.3 bench files
bench_r13_make = $(MAKE) --no-print-directory $(1) BENCH_BUILD=$(2) BENCH_RTL="$(3)" BENCH_FILES="$(bench_r13_files)" \
  BENCH_RUNS="$(4)"

# $(call bench_r13_copy,SED,SOURCE,COPY) writes SOURCE with a fault, and keeps an unchanged copy, so that
# Verilator does not build it again
bench_r13_copy = mkdir -p $$(dirname $(3)) && sed -f $(1) $(2) > $(3).new \
  && { if cmp -s $(2) $(3).new; then echo "$@: $(1) changes nothing in $(2)" >&2; rm $(3).new; exit 1; fi; } \
  && { if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); fi; }

.PHONY: bench-1.3 bench-1.3-sources bench-1.3-geometry-1.2 bench-1.3-split bench-1.3-split-1.2 bench-1.3-sweep-1.1 \
  bench-1.3-mutants-bad bench-1.3-bound-bad bench-1.3-sweep-bad

# Sign-off builds at most twelve runs, each of which must expect the 1.3 REVISION. The reset split
# reaches inside the design and stays out of the list.
bench-1.3-sources:
	@test -n "$(bench_r13_rtl)" && test -n "$(bench_r13_files)" \
	  || { echo "$@: no sources or bench files in $(BENCH_R13_DESIGN)" >&2; exit 1; }
	@test $(words $(bench_r13_runs)) -ge 1 && test $(words $(bench_r13_runs)) -le 12 \
	  || { echo "$@: $(BENCH_R13_DESIGN) lists $(words $(bench_r13_runs)) runs, not 1 to 12" >&2; exit 1; }
	@for run in $(bench_r13_runs); do \
	  echo ",$$run," | grep -q ',$(bench_r13_revision),' || { echo "$@: $$run does not expect $(bench_r13_revision)" >&2; exit 1; }; \
	done
	@test $(words $(bench_r13_geometry_run)) -eq 1 && test $(words $(bench_r13_sweep_run)) -eq 1 \
	  || { echo "$@: no single geometry_begin or two_closes run in $(BENCH_R13_DESIGN)" >&2; exit 1; }
	@test -z "$(filter test=reset_split%,$(bench_r13_runs))" \
	  || { echo "$@: $(BENCH_R13_DESIGN) lists the white-box reset_split" >&2; exit 1; }
	@for swap in $(bench_r13_swaps); do \
	  test -n "$$(echo ' $(bench_r13_rtl) ' | grep -F " $${swap%%:*} ")" && test -f "$${swap#*:}" \
	    || { echo "$@: no 1.2 RTL for $$swap" >&2; exit 1; }; \
	done

# both simulators run even when the first fails
bench-1.3: bench-1.3-sources
	@failed=0; \
	for goal in bench bench-sim; do \
	  $(call bench_r13_make,$$goal,$(BENCH_R13_BUILD)/r13,$(bench_r13_rtl),$(bench_r13_runs)) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Each run listed for the 1.2 RTL must fail in its simulator, and its log must hold the listed
# pattern. Stack B takes the geometry written after it began.
bench_r13_geometry_1.2 := $(BENCH_R13_BUILD)/geometry_1.2

bench-1.3-geometry-1.2: bench-1.3-sources
	@ran=" "; missed=0; \
	while read -r goal test pattern; do \
	  case "$$goal" in ''|'#'*) continue ;; esac; \
	  run=$$test,$(bench_r13_revision_1.2); \
	  log=$(bench_r13_geometry_1.2)/$$goal/$$run.log; \
	  if ! echo "$$ran" | grep -qF " $$goal/$$run "; then \
	    ran="$$ran$$goal/$$run "; \
	    if $(call bench_r13_make,$$goal,$(bench_r13_geometry_1.2),$(bench_r13_rtl_1.2),$$run) < /dev/null; then \
	      echo "$@: $$goal passed $$run on the 1.2 RTL"; exit 1; \
	    fi; \
	  fi; \
	  line=$$(grep -m 1 -E "$$pattern" $$log); \
	  if [ -n "$$line" ]; then echo "$@: $$goal $$test: $$line"; \
	  else echo "$@: $$goal $$test: no line matches $$pattern, see $$log"; missed=$$((missed + 1)); fi; \
	done < $(bench_r13_cases)/geometry_1.2.txt; \
	test $$missed -eq 0

# The reset split runs in the simulator alone, with the map of its RTL. Every subset must be run and
# reported. On the 1.3 RTL each passes, and on the 1.2 RTL exactly the listed ones fail.
bench_r13_split_log = $(1)/bench-sim/$(2).log

# $(call bench_r13_split_count,LOG) checks the summary line: every subset run
bench_r13_split_count = summary=$$(grep -E '^SPLIT SUBSETS [0-9]+ of [0-9]+ run' $(1)); \
  echo "$@: $$summary"; \
  set -- $$summary; \
  test -n "$$summary" && test "$$3" -gt 0 && test "$$3" = "$$5" \
  && test "$$(grep -cE '^SPLIT (e1|ack) (read|write) \{[^}]*\}: (PASS|FAIL)' $(1))" = "$$3" \
  || { echo "$@: not every subset of the split was run and reported, see $(1)"; exit 1; }

bench-1.3-split: bench-1.3-sources
	@build=$(BENCH_R13_BUILD)/split_1.3; \
	$(call bench_r13_make,bench-sim,$$build,$(bench_r13_rtl),$(bench_r13_split_run)) \
	  BENCH_DEFINES="$(call bench_r13_split_defines,1.3)"; status=$$?; \
	log=$(call bench_r13_split_log,$$build,$(bench_r13_split_run)); \
	$(call bench_r13_split_count,$$log); \
	test $$status -eq 0

bench_r13_split_1.2_run := test=reset_split,$(bench_r13_revision_1.2)

bench-1.3-split-1.2: bench-1.3-sources
	@build=$(BENCH_R13_BUILD)/split_1.2; \
	if $(call bench_r13_make,bench-sim,$$build,$(bench_r13_rtl_1.2),$(bench_r13_split_1.2_run)) \
	     BENCH_DEFINES="$(call bench_r13_split_defines,1.2)" < /dev/null; then \
	  echo "$@: the split passed on the 1.2 RTL"; exit 1; \
	fi; \
	log=$(call bench_r13_split_log,$$build,$(bench_r13_split_1.2_run)); \
	$(call bench_r13_split_count,$$log); \
	grep -E '^SPLIT .*: FAIL' $$log | sed 's/^SPLIT \(.*\): FAIL.*/\1/' | sort > $$build/failed.txt; \
	grep -vE '^(#|$$)' $(bench_r13_cases)/split_1.2.txt | sort > $$build/listed.txt; \
	sed "s/^/$@: fails /" $$build/failed.txt; \
	if ! cmp -s $$build/failed.txt $$build/listed.txt; then \
	  diff $$build/listed.txt $$build/failed.txt | sed -n "s/^< /$@: listed but passed: /p; s/^> /$@: failed but not listed: /p"; \
	  exit 1; \
	fi

# The sweep on the 1.1 RTL must fail in both simulators, and each log must hold every pattern listed
# for its simulator. Verilator stops at lane 3's close assertion, and the simulator goes on to the
# testbench's own comparison.
bench_r13_sweep_1.1 := $(BENCH_R13_BUILD)/sweep_1.1
bench_r13_sweep_1.1_run := $(subst $(bench_r13_comma)$(bench_r13_revision),,$(bench_r13_sweep_run))

bench-1.3-sweep-1.1: bench-1.3-sources
	@for goal in bench bench-sim; do \
	  if $(call bench_r13_make,$$goal,$(bench_r13_sweep_1.1),$(bench_r13_rtl_1.1),$(bench_r13_sweep_1.1_run)) < /dev/null; then \
	    echo "$@: $$goal passed the sweep on the 1.1 RTL"; exit 1; \
	  fi; \
	done
	@missed=0; \
	while read -r goal pattern; do \
	  case "$$goal" in ''|'#'*) continue ;; esac; \
	  log=$(bench_r13_sweep_1.1)/$$goal/$(bench_r13_sweep_1.1_run).log; \
	  line=$$(grep -m 1 -E "$$pattern" $$log); \
	  if [ -n "$$line" ]; then echo "$@: $$goal: $$line"; \
	  else echo "$@: $$goal: no line matches $$pattern, see $$log"; missed=$$((missed + 1)); fi; \
	done < $(bench_r13_cases)/sweep_1.1.txt; \
	test $$missed -eq 0

# $(call bench_r13_verilate,BUILD,RTL,OPTIONS) builds BUILD/obj/V$(BENCH_TOP) when it is missing, was
# built with other options or is older than an input
bench_r13_verilate = binary=$(1)/obj/V$(BENCH_TOP); mkdir -p $(1)/obj; echo "$(3)" > $(1)/obj/options.new; \
  if [ ! -x $$binary ] || ! cmp -s $(1)/obj/options.new $(1)/obj/options \
     || [ -n "$$(find $(2) $(bench_r13_files) -newer $$binary)" ]; then \
    verilator --binary --timing $(3) -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      $(BENCH_DEFINES) --top-module $(BENCH_TOP) -Mdir $(1)/obj -o V$(BENCH_TOP) $(2) $(BENCH_MODELS) $(bench_r13_files) \
      > $(1)/verilator.log 2>&1 || { grep -E '^%Error' $(1)/verilator.log >&2; exit 1; }; \
  fi; \
  mv $(1)/obj/options.new $(1)/obj/options

# $(call bench_r13_runs_of,BUILD,RUNS,OPTIONS) runs BUILD's binary once a run, the log in BUILD/RUN.log, and
# sets failed to the runs that do not pass: exit 0, the last BENCH line BENCH PASS and no BENCH FAIL
bench_r13_runs_of = failed=""; \
  for run in $(2); do \
    log=$(1)/$$run.log; \
    $(1)/obj/V$(BENCH_TOP) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) $(3) < /dev/null > $$log 2>&1 \
      && ! grep -q '^BENCH FAIL' $$log && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] \
      || failed="$$failed $$run"; \
  done

# Faults, each in a copy of one 1.3 source, through every sign-off run in Verilator with the RTL's
# assertions off, since sign-off runs its mutants on RTL without them. The runs that fail are
# reported, and the run listed for the fault must be one of them, with the listed message.
bench-1.3-mutants-bad: bench-1.3-sources
	@cases=0; missed=0; \
	while read -r script source listed pattern; do \
	  case "$$script" in ''|'#'*) continue ;; esac; \
	  cases=$$((cases + 1)); \
	  fault=$$(basename $$script .sed); \
	  build=$(BENCH_R13_BUILD)/mutants/$$fault; \
	  copy=$$build/rtl/$$(basename $$source); \
	  ( $(call bench_r13_copy,$$script,$$source,$$copy) ) || exit 1; \
	  rtl=$$(echo " $(bench_r13_rtl) " | sed "s# $$source # $$copy #"); \
	  ( $(call bench_r13_verilate,$$build,$$rtl,) ) || exit 1; \
	  $(call bench_r13_runs_of,$$build,$(bench_r13_runs),+verilator+noassert); \
	  echo "$@: $$fault fails$${failed:- no run}"; \
	  line=$$(grep -m 1 -E "$$pattern" $$build/$$listed.log); \
	  if echo "$$failed " | grep -qF " $$listed " && [ -n "$$line" ]; then \
	    echo "$@: $$fault caught by $$listed: $$line"; \
	  else \
	    echo "$@: $$fault was not caught by $$listed with $$pattern, see $$build/$$listed.log"; missed=$$((missed + 1)); \
	  fi; \
	done < $(bench_r13_cases)/mutants.txt; \
	echo "$@: $$cases faults, $$missed missed"; \
	test $$cases -gt 0 && test $$missed -eq 0

# a copy whose held cam_first is never let go must fail the sweep's run on the bound first
bench_r13_bound_failure := cam_first held since cycle [0-9]+ not let go within [0-9]+ cycles of the words its credit waits for

bench-1.3-bound-bad: bench-1.3-sources
	@build=$(BENCH_R13_BUILD)/bound_bad; \
	copy=$$build/rtl/dsr_pixel_distribution.sv; \
	( $(call bench_r13_copy,tests/cases/bench_r12/never_release.sed,$(bench_r13_pixel),$$copy) ) || exit 1; \
	rtl="$(subst $(bench_r13_pixel),$$copy,$(bench_r13_rtl))"; \
	$(call bench_r13_make,bench,$$build,$$rtl,$(bench_r13_sweep_run)) < /dev/null > $$build/runs.log 2>&1; \
	log=$$build/bench/$(bench_r13_sweep_run).log; \
	grep -q '^BENCH FAIL' $$log 2>/dev/null || { echo "$@: the run did not fail, see $$log"; exit 1; }; \
	first=$$(grep -m 1 -E ': cycle [0-9]+: ' $$log); \
	echo "$$first" | grep -qE "$(bench_r13_bound_failure)" \
	  || { echo "$@: the first failure is not the bound: $$first"; exit 1; }; \
	echo "$@: $$first"

# a sweep cut short of the next cam_first must fail on the windows that it never reached
bench_r13_sweep_failure := no step of the sweep had a START window that

bench_r13_short_sweep := test=dropped_first,sweep_last=4,$(bench_r13_revision)

bench-1.3-sweep-bad: bench-1.3-sources
	@build=$(BENCH_R13_BUILD)/r13; mkdir -p $$build; \
	$(call bench_r13_make,bench,$$build,$(bench_r13_rtl),$(bench_r13_short_sweep)) < /dev/null > $$build/sweep_bad.log 2>&1; \
	log=$$build/bench/$(bench_r13_short_sweep).log; \
	grep -q '^BENCH FAIL' $$log 2>/dev/null || { echo "$@: the short sweep did not fail, see $$log"; exit 1; }; \
	grep -E "$(bench_r13_sweep_failure)" $$log | sed "s/^/$@: /" | grep . \
	  || { echo "$@: the short sweep failed on something else, see $$log"; exit 1; }
