.PHONY: route-1.2-bad

# 1.2's route stage on edits of the real edit database: four must stop it at their own guard, and one
# leaves the bridges a violation to mend
r12_route_bad = $(R12_CHECKS)/route_bad
r12_route_cases = tests/cases/r12_route
r12_route_guards = left DRC markers|nets left without wires|antenna violations left after bridging|cells differ from the routed 1\.1 top

# $(call r12_route_edit,CASE) writes CASE.odb from the edit database with the case's change
r12_route_edit = ECO_FROM=$(R12_BUILD)/edit.odb ECO_TO=$(r12_route_bad)/$(1).odb \
  timeout -k 10 300 $(ROUTER_RUN) $(r12_route_cases)/$(1).tcl > $(r12_route_bad)/$(1)_edit.log 2>&1 \
  && test -s $(r12_route_bad)/$(1).odb || { echo "$@: $(1) was not written"; tail -n 5 $(r12_route_bad)/$(1)_edit.log; false; }

# $(call r12_route_run,CASE) routes CASE.odb with CASE/ as the build folder, so the stage's reports stay there
r12_route_run = rm -rf $(r12_route_bad)/$(1) && mkdir -p $(r12_route_bad)/$(1) \
  && $(patsubst BUILD_DIR=%,BUILD_DIR=$(r12_route_bad)/$(1),$(r12_env)) R12_BASE=$(r12_base) \
  ECO_FROM=$(r12_route_bad)/$(1).odb ECO_TO=$(r12_route_bad)/$(1)/route.odb \
  timeout -k 10 600 $(ROUTER_RUN) eco/1.2/flow/route.tcl > $(r12_route_bad)/$(1)/route.log 2>&1

# $(call r12_route_expect,CASE,PATTERN)
r12_route_expect = $(call check_expect,$(1),$(2),$(call r12_route_run,$(1)); cat $(r12_route_bad)/$(1)/route.log)

route-1.2-bad: override ROUTER_THREADS = 4
route-1.2-bad:
	@mkdir -p $(r12_route_bad)
	@$(call check_require,$(R12_BUILD)/edit.odb $(r12_base) $(basename $(r12_base)).def)
	@for case in moved_filler special_net spare_obstruction antenna_strict antenna_dont_touch; do \
	  $(call r12_route_edit,$${case}) || exit 1; \
	done
	@missed=0; \
	$(call r12_route_expect,moved_filler,cells differ from the routed 1\.1 top \(1\): changed FILLER_100_3086 ); \
	$(call r12_route_expect,special_net,nets left without wires: u_pixel_distribution\.first_or_close_n$$); \
	$(call r12_route_expect,spare_obstruction,detailed route left DRC markers); \
	$(call r12_route_expect,antenna_strict,[0-9]+ antenna violations left after bridging); \
	log=$(r12_route_bad)/antenna_dont_touch/route.log; \
	if $(call r12_route_run,antenna_dont_touch); then status=0; else status=1; fi; \
	if test ! -f $(r12_route_bad)/antenna_dont_touch/reports/r12_route_antennas_first.txt; then \
	  echo "$@: antenna_dont_touch left no violation to the bridges"; tail -n 5 $$log; missed=1; \
	elif test $$status -eq 0 && grep -q '^cells as in the routed 1\.1 top: ' $$log; then \
	  echo "$@: antenna_dont_touch passed, $$(grep -m 1 '^antenna violations: ' $$log), $$(grep -m 1 '^cells as in the routed 1\.1 top: ' $$log)"; \
	elif test $$status -ne 0 && grep -qE '$(r12_route_guards)' $$log; then \
	  echo "$@: antenna_dont_touch stopped: $$(grep -m 1 -E '$(r12_route_guards)' $$log)"; \
	else \
	  echo "$@: antenna_dont_touch neither passed nor stopped at a guard"; tail -n 5 $$log; missed=1; \
	fi; \
	test $$missed -eq 0
