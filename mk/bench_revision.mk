# field-bit builds of the IHP REVISION wrapper, faults in the register file's read of REVISION, and
# the sign-off runs on a wrapper with METAL 1

BENCH_REVISION_BUILD ?= $(BENCH_ECO_BUILD)/revision_builds

# bench-sim compiles a build in seconds, where Verilator (bench) takes minutes
BENCH_REVISION_ENGINE ?= bench-sim

bench_revision_generator := tests/cases/revision_builds/revision_wrapper.py
bench_revision_wrapper := eco/rtl/ihp/revision_code.sv
bench_revision_register_file := eco/rtl/common/dsr_register_file.sv
bench_revision_numbers := 0 1 2 3
bench_revision_faults ?= $(wildcard tests/cases/revision_builds/*.sed)
bench_revision_comma := ,
bench_revision_failure := REVISION reads 0x[0-9a-f]{8} after the reset released

# $(call bench_revision_rtl,WRAPPER,REGISTER FILE) lists the 1.1 sources with both replaced
bench_revision_rtl = $(patsubst $(bench_revision_register_file),$(2),$(patsubst $(bench_revision_wrapper),$(1),$(bench_eco_rtl)))

# $(call bench_revision_run,BUILD,RTL,RUNS) runs the 1.1 testbench, its output in BUILD/runs.log
bench_revision_run = $(MAKE) --no-print-directory $(BENCH_REVISION_ENGINE) BENCH_BUILD=$(1) BENCH_RTL="$(2)" \
  BENCH_FILES="$(bench_eco_files)" BENCH_RUNS="$(3)" > $(1)/runs.log 2>&1

# $(call bench_revision_copy,COMMAND,COPY) writes COPY from COMMAND's output file COPY.new, and keeps
# the old COPY when nothing changed, so that a Verilator build is not redone
bench_revision_copy = $(1) && { if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi; }

.PHONY: bench-revision-builds bench-revision-builds-bad bench-revision-metal

bench-revision-builds: bench-eco-sources
	@failed=0; \
	for number in $(bench_revision_numbers); do \
	  build=$(BENCH_REVISION_BUILD)/build$$number; \
	  mkdir -p $$build/rtl; \
	  value=$$($(call bench_revision_copy,python3 $(bench_revision_generator) $(bench_revision_wrapper) \
	    $$build/rtl/revision_code.sv.new --build $$number,$$build/rtl/revision_code.sv)) || exit 1; \
	  runs="test=revision,revision=$$value test=registers,revision=$$value"; \
	  if $(call bench_revision_run,$$build,$(call bench_revision_rtl,$$build/rtl/revision_code.sv,$(bench_revision_register_file)),$$runs); then \
	    echo "$@: build $$number, REVISION 0x$$value, passed"; \
	  else \
	    echo "$@: build $$number, REVISION 0x$$value, failed, see $$build/runs.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$@: $(words $(bench_revision_numbers)) builds, $$failed failed"; \
	test $$failed -eq 0

# Each fault runs on all four builds and must fail at least one with a wrong REVISION. A run that
# fails in any other way stops the target, because it proves nothing about the fault.
bench-revision-builds-bad: bench-eco-sources
	@test -n "$(bench_revision_faults)" || { echo "$@: no faults in tests/cases/revision_builds" >&2; exit 1; }
	@missed=0; \
	for case in $(bench_revision_faults); do \
	  fault=$$(basename $$case .sed); \
	  catchers=""; \
	  for number in $(bench_revision_numbers); do \
	    build=$(BENCH_REVISION_BUILD)/$$fault/build$$number; \
	    mkdir -p $$build/rtl; \
	    value=$$($(call bench_revision_copy,python3 $(bench_revision_generator) $(bench_revision_wrapper) \
	      $$build/rtl/revision_code.sv.new --build $$number,$$build/rtl/revision_code.sv)) || exit 1; \
	    $(call bench_revision_copy,sed -f $$case $(bench_revision_register_file) \
	      > $$build/rtl/dsr_register_file.sv.new,$$build/rtl/dsr_register_file.sv); \
	    if cmp -s $(bench_revision_register_file) $$build/rtl/dsr_register_file.sv; then \
	      echo "$@: $$case does not change $(bench_revision_register_file)" >&2; exit 1; \
	    fi; \
	    run="test=revision,revision=$$value"; \
	    log=$$build/$(BENCH_REVISION_ENGINE)/$$run.log; \
	    if $(call bench_revision_run,$$build,$(call bench_revision_rtl,$$build/rtl/revision_code.sv,$$build/rtl/dsr_register_file.sv),$$run); then \
	      continue; \
	    elif [ -f "$$log" ] && grep -q "^BENCH FAIL" "$$log" && grep -qE "$(bench_revision_failure)" "$$log"; then \
	      catchers="$$catchers $$number"; \
	    else \
	      echo "$@: $$fault on build $$number failed without a REVISION read, see $$build/runs.log" >&2; exit 1; \
	    fi; \
	  done; \
	  if [ -n "$$catchers" ]; then \
	    echo "$@: $$fault caught by builds$$catchers"; \
	  else \
	    echo "$@: $$fault was not caught by any build"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$@: $(words $(bench_revision_faults)) faults, $$missed missed"; \
	test $$missed -eq 0

# the sign-off runs on a wrapper with METAL 1 and the expected value given by +revision
bench_revision_metal_value := 00000101

bench-revision-metal: bench-eco-sources
	@build=$(BENCH_REVISION_BUILD)/metal1; \
	mkdir -p $$build/rtl; \
	value=$$($(call bench_revision_copy,python3 $(bench_revision_generator) $(bench_revision_wrapper) \
	  $$build/rtl/revision_code.sv.new --kit 1 --metal 1,$$build/rtl/revision_code.sv)) || exit 1; \
	test "$$value" = $(bench_revision_metal_value) || { echo "$@: the wrapper reads 0x$$value" >&2; exit 1; }; \
	runs="$(addsuffix $(bench_revision_comma)revision=$(bench_revision_metal_value),$(bench_eco_signoff_runs))"; \
	$(call bench_revision_run,$$build,$(call bench_revision_rtl,$$build/rtl/revision_code.sv,$(bench_revision_register_file)),$$runs); \
	status=$$?; \
	cat $$build/runs.log; \
	exit $$status
