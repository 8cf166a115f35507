# each make of a dry run names itself, so that the check can count the sub-makes that it read
ifdef MAKE_RULES_TRACE
$(info make-rules: level $(MAKELEVEL) $(MAKECMDGOALS))
endif

MAKE_RULES_BUILD ?= build/make_rules
MAKE_RULES_JOBS ?= 8
# tools that a dry run must not start
make_rules_tools := sby yosys yosys-abc $(ROUTER) $(SYNTH) openroad sta klayout verilator iverilog vvp rumur signoff \
  $(SIMULATOR) $(EQUIVALENCE) patch convert
make_rules_run = timeout 1800 python3 checks/make_rules.py --make $(MAKE) --out $(1) --jobs $(MAKE_RULES_JOBS) \
  $(addprefix --tool ,$(sort $(make_rules_tools))) $(2) > $(1).log 2>&1; \
  status=$$?; cat $(1).log; test $$status -eq 0 && grep -q '^PASS make rules' $(1).log

# The release goals and CI's steps as ci calls them. A sub-make that a recipe calls through a variable is not
# run by make -n, so CI's steps are dry-run one by one.
make_rules_goals := signoff signoff-1.0 handoff ci
make_rules_cases = $(foreach goal,$(make_rules_goals),--case $(goal) $(if $(filter ci,$(goal)),1,2) $(goal)) \
  $(foreach step,$(filter-out make-rules make-rules-bad,$(ci_steps)),--case ci:$(step) 1 '$(ci_make_vars) $(step) $(if $(filter $(step),$(ci_released_steps)),CI_MUTANTS= CI_COVERAGE=)')

.PHONY: make-rules make-rules-bad
make-rules:
	@mkdir -p $(MAKE_RULES_BUILD)
	@$(call make_rules_run,$(MAKE_RULES_BUILD)/goals,$(make_rules_cases))

# one build folder laid over another, a tool beside a sub-make, a goal that does not exist, and a goal with no sub-make
# where one is expected
make_rules_bad = $(MAKE_RULES_BUILD)/bad

make-rules-bad:
	@mkdir -p $(make_rules_bad)
	@missed=0; \
	$(call check_expect,two_builds,^FAIL two_builds: [0-9]+ targets with two recipes: .*build/r13/isabela_dsr/final.odb,$(call make_rules_run,$(make_rules_bad)/two_builds,--case two_builds 2 '-f Makefile -f tests/cases/make_rules/two_builds.mk top-1.3-over-pnr')); \
	$(call check_expect,tool_beside_make,^FAIL tool_beside_make: the dry run started sby ,$(call make_rules_run,$(make_rules_bad)/tool_beside_make,--case tool_beside_make 2 '-f Makefile -f tests/cases/make_rules/tool_beside_make.mk tool-beside-make')); \
	$(call check_expect,no_goal,^FAIL no_goal: make -n exited 2,$(call make_rules_run,$(make_rules_bad)/no_goal,--case no_goal 1 no-such-goal)); \
	$(call check_expect,no_sub_make,^FAIL no_sub_make: 1 makes traced$(check_comma) at least 2 expected,$(call make_rules_run,$(make_rules_bad)/no_sub_make,--case no_sub_make 2 revision-ties)); \
	test $$missed -eq 0
