formal_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
formal_build := $(formal_root)/build/model
formal_cases := tests/cases/one_close

SBY ?= sby
FORMAL_JOBS ?= 4
FORMAL_LANES ?= 0 1 2 3

# Every run reads a copy of the sby files with the pixel distribution of release 1.3, or with
# FORMAL_RTL=1.1 the file of releases 1.0 and 1.1.
FORMAL_RTL ?= 1.3
formal_pixel_1.1 := rtl/common/dsr_pixel_distribution.sv
formal_pixel_1.3 := release/1.3/rtl/common/dsr_pixel_distribution.sv
formal_pixel = $(formal_pixel_$(FORMAL_RTL))
formal_out = $(formal_build)/formal/$(FORMAL_RTL)
formal_lane3_out = $(formal_build)/formal_lane3/$(FORMAL_RTL)
formal_release_check = test -n "$(formal_pixel)" || { echo "$@: FORMAL_RTL is 1.1 or 1.3, not $(FORMAL_RTL)"; exit 1; }

# copy $(3) of sby file $(1) that reads the pixel distribution from $(2)
formal_sby_copy = sed 's|^dsr_pixel_distribution\.sv .*$$|dsr_pixel_distribution.sv $(2)|' $(1) > $(3) \
  && grep -qxF 'dsr_pixel_distribution.sv $(2)' $(3) \
  || { echo "$@: $(1) no longer names the pixel distribution"; exit 1; }

# copy $(3) of $(2) changed by sed files $(1)
formal_mutant = sed $(addprefix -f ,$(1)) $(2) > $(3) && ! cmp -s $(2) $(3) \
  || { echo "$@: $(notdir $(1)) changed nothing"; exit 1; }

# Lane 3 is decided by k-induction (model-formal-lane3), the other lanes by abc pdr. On 1.3 lanes 1
# and 2 never hold a waiting close (idle1, idle2), so the covers of reach exist on 1.1 only.
formal_pdr_lanes = $(filter-out 3,$(FORMAL_LANES))
formal_tasks_1.1 = $(addprefix lane,$(formal_pdr_lanes)) monitor reach
formal_tasks_1.3 = $(addprefix lane,$(formal_pdr_lanes)) $(addprefix idle,$(filter 1 2,$(FORMAL_LANES))) monitor
formal_tasks = $(formal_tasks_$(FORMAL_RTL))

# sby log lines shortened to the task name
formal_results = grep -E 'engine_0: Property proved|summary: +(engine_0 .* returned|successful proof|reached cover|failed assertion)|DONE \(' $(1) \
  | sed -E 's/^SBY +[0-9:]+ \[[^]]*one_close_([a-z0-9]+)\] /\1: /; s/summary: +/summary: /'

.PHONY: model-formal model-formal-bad model-formal-bench model-formal-bench-bad \
  model-formal-idle-1.1-bad model-formal-lane3 model-formal-lane3-bad model-formal-lane3-1.1-bad \
  model-formal-lane3-release-bad model-formal-lane3-wait-bad \
  model-formal-lane3-bench model-formal-lane3-bench-1.1-bad

# sby resolves the files of one_close.sby from the project's root
model-formal:
	@$(formal_release_check)
	@mkdir -p $(formal_out)
	@cd $(formal_root) && $(call formal_sby_copy,model/formal/one_close.sby,$(formal_pixel),$(formal_out)/one_close.sby)
	@cd $(formal_root) && $(SBY) -f -j $(FORMAL_JOBS) --prefix $(formal_out)/one_close $(formal_out)/one_close.sby \
	  $(formal_tasks) > $(formal_out)/one_close.log 2>&1; \
	$(call formal_results,$(formal_out)/one_close.log); \
	failed=0; \
	for task in $(formal_tasks); do \
	  grep -q "one_close_$$task\] DONE (PASS, rc=0)" $(formal_out)/one_close.log \
	  || { echo "model-formal: $$task did not pass"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0 || echo "model-formal: $$failed of $(words $(formal_tasks)) tasks failed, see $(formal_out)/one_close.log"; \
	echo $$failed > $(formal_out)/one_close.failed

# Lane 3 goes on after a failure of the others. Make runs a line that calls it even in a dry run, so the
# line calls make alone.
	@failed=$$(cat $(formal_out)/one_close.failed 2>/dev/null || echo 1); \
	if [ -n "$(filter 3,$(FORMAL_LANES))" ]; then \
	  $(MAKE) --no-print-directory -C $(formal_root) model-formal-lane3 || failed=$$((failed + 1)); \
	fi; \
	test $$failed -eq 0

# The 1.3 top lets a held cam_first go 5 cycles after pix_close without any lane's credit, and the
# proof of lane 1 must end in a counterexample. Either change alone still proves on 1.3.
formal_bad := $(formal_build)/formal/1.3/bad
formal_bad_cases := $(formal_cases)/close_wait_5.sed $(formal_cases)/release_without_credit.sed

model-formal-bad:
	@rm -rf $(formal_bad)
	@mkdir -p $(formal_bad)
	@cd $(formal_root) && $(call formal_mutant,$(formal_bad_cases),$(formal_pixel_1.3),$(formal_bad)/dsr_pixel_distribution.sv)
	@cd $(formal_root) && $(call formal_sby_copy,model/formal/one_close.sby,$(formal_bad)/dsr_pixel_distribution.sv,$(formal_bad)/one_close.sby)
	@cd $(formal_root) && ! $(SBY) -f --prefix $(formal_bad)/one_close $(formal_bad)/one_close.sby lane1 \
	  > $(formal_bad)/one_close.log 2>&1
	@$(call formal_results,$(formal_bad)/one_close.log)
	@grep -q 'one_close_lane1\] DONE (FAIL, rc=2)' $(formal_bad)/one_close.log \
	  && grep -q 'summary: counterexample trace' $(formal_bad)/one_close.log \
	  || { echo "model-formal-bad: no counterexample, see $(formal_bad)/one_close.log"; exit 1; }

# lane 1 of the 1.1 file holds a waiting close, so idle1 must end in a counterexample there
formal_idle_bad := $(formal_build)/formal/1.1/idle_bad

model-formal-idle-1.1-bad:
	@rm -rf $(formal_idle_bad)
	@mkdir -p $(formal_idle_bad)
	@cd $(formal_root) && $(call formal_sby_copy,model/formal/one_close.sby,$(formal_pixel_1.1),$(formal_idle_bad)/one_close.sby)
	@cd $(formal_root) && ! $(SBY) -f --prefix $(formal_idle_bad)/one_close $(formal_idle_bad)/one_close.sby idle1 \
	  > $(formal_idle_bad)/one_close.log 2>&1
	@$(call formal_results,$(formal_idle_bad)/one_close.log)
	@grep -q 'one_close_idle1\] DONE (FAIL, rc=2)' $(formal_idle_bad)/one_close.log \
	  && grep -q 'summary: counterexample trace' $(formal_idle_bad)/one_close.log \
	  && grep -Eq 'summary: +failed assertion one_close\.wait_unused ' $(formal_idle_bad)/one_close.log \
	  || { echo "$@: no counterexample on wait_unused, see $(formal_idle_bad)/one_close.log"; exit 1; }

# Every run of the testbench with the close monitor bound to the lanes, in Verilator and in the
# simulator. The sign-off bench leaves the monitor out, because it refuses a bench that reaches
# inside the design.
formal_monitor := model/formal/lane_close_monitor.sv
formal_bench := build/model/formal/bench

model-formal-bench:
	@$(MAKE) --no-print-directory -C $(formal_root) bench bench-sim BENCH_BUILD=$(formal_bench) \
	  BENCH_FILES="tb/dsr_reference.sv tb/isabela_dsr_tb.sv $(formal_monitor)"

# the testbench with a pix_close forced into lane 3 must stop on the close assertion
formal_bench_bad := build/model/formal/bench_bad

model-formal-bench-bad:
	@rm -rf $(formal_root)/$(formal_bench_bad)
	@mkdir -p $(formal_root)/$(formal_bench_bad)
	@cd $(formal_root) && sed -f $(formal_cases)/extra_close.sed tb/isabela_dsr_tb.sv > $(formal_bench_bad)/isabela_dsr_tb.sv
	@cd $(formal_root) && ! cmp -s tb/isabela_dsr_tb.sv $(formal_bench_bad)/isabela_dsr_tb.sv \
	  || { echo "model-formal-bench-bad: extra_close.sed changed nothing"; exit 1; }
	@! $(MAKE) --no-print-directory -C $(formal_root) bench-sim BENCH_BUILD=$(formal_bench_bad) \
	  BENCH_FILES="tb/dsr_reference.sv $(formal_bench_bad)/isabela_dsr_tb.sv $(formal_monitor)" BENCH_RUNS=test=framing
	@grep -F 'u_lane3.u_close_monitor.one_close_pending' $(formal_root)/$(formal_bench_bad)/bench-sim/test=framing.log | head -n 1 \
	  | grep . || { echo "model-formal-bench-bad: the close assertion did not fire"; exit 1; }

# Lane 3 by k-induction with lemmas (one_close_induction.sby). The base case and the induction
# step must both pass: a failed step or a time-out is no proof.
formal_induction_results = grep -E 'summary: +(engine_0 .* returned|successful proof|failed assertion)|DONE \(' $(1) \
  | sed -E 's/^SBY +[0-9:]+ \[[^]]*\/([a-z0-9_]+)\] /\1: /; s/summary: +/summary: /'

# Run $(2) of the induction ended without a proof on an assertion named by $(3): a counterexample
# from reset, or a base case that passes and a step that fails. A time-out or an error is neither.
formal_no_proof = if grep -q '$(2)\] DONE (FAIL, rc=2)' $(1); then \
	  grep -q 'summary: counterexample trace' $(1); \
	else \
	  grep -q 'returned pass for basecase' $(1) && grep -q 'returned FAIL for induction' $(1) \
	  && grep -q '$(2)\] DONE (UNKNOWN, rc=4)' $(1); \
	fi && grep -Eq 'summary: +failed assertion one_close_induction\.($(3)) ' $(1)

# the bound and its six lemmas
formal_one_close_assertions := one_close_pending|hold_stops_port|close_holds|close_leaves_top|close_reaches_writer|waiting_without_credit|waiting_until_release

model-formal-lane3:
	@$(formal_release_check)
	@rm -rf $(formal_lane3_out)/lane3
	@mkdir -p $(formal_lane3_out)
	@cd $(formal_root) && $(call formal_sby_copy,model/formal/one_close_induction.sby,$(formal_pixel),$(formal_lane3_out)/one_close_induction.sby)
	@cd $(formal_root) && $(SBY) -f --prefix $(formal_lane3_out)/lane3 $(formal_lane3_out)/one_close_induction.sby \
	  > $(formal_lane3_out)/lane3.log 2>&1; \
	$(call formal_induction_results,$(formal_lane3_out)/lane3.log); \
	grep -q 'lane3\] DONE (PASS, rc=0)' $(formal_lane3_out)/lane3.log \
	  && grep -q 'summary: successful proof by k-induction' $(formal_lane3_out)/lane3.log \
	  || { echo "model-formal-lane3: no proof, see $(formal_lane3_out)/lane3.log"; exit 1; }

# the file of releases 1.0 and 1.1 lets a held cam_first that no stack takes go without credit
formal_lane3_1.1 := $(formal_build)/formal_lane3/1.1

model-formal-lane3-1.1-bad:
	@! $(MAKE) --no-print-directory -C $(formal_root) model-formal-lane3 FORMAL_RTL=1.1
	@$(call formal_no_proof,$(formal_lane3_1.1)/lane3.log,lane3,$(formal_one_close_assertions)) \
	  || { echo "$@: neither a counterexample nor a failed induction step, see $(formal_lane3_1.1)/lane3.log"; exit 1; }

# Mutants of the 1.3 file in the model of the induction, which must end without a proof on the
# assertion named. With a depth as fourth argument the run is a bounded check from reset instead.
formal_lane3_bad := $(formal_build)/formal_lane3/1.3/bad

define formal_lane3_mutant
	@rm -rf $(formal_lane3_bad)/$(2) $(formal_lane3_bad)/$(2).log
	@mkdir -p $(formal_lane3_bad)/$(2)_rtl
	@cd $(formal_root) && $(call formal_mutant,$(formal_cases)/$(1),$(formal_pixel_1.3),$(formal_lane3_bad)/$(2)_rtl/dsr_pixel_distribution.sv)
	@cd $(formal_root) && $(call formal_sby_copy,model/formal/one_close_induction.sby,$(formal_lane3_bad)/$(2)_rtl/dsr_pixel_distribution.sv,$(formal_lane3_bad)/$(2).sby)
	$(if $(4),@sed -i 's/^mode prove$$/mode bmc/; s/^depth [0-9]*$$/depth $(4)/' $(formal_lane3_bad)/$(2).sby \
	  && grep -qx 'mode bmc' $(formal_lane3_bad)/$(2).sby && grep -qx 'depth $(4)' $(formal_lane3_bad)/$(2).sby \
	  || { echo "$@: one_close_induction.sby sets no mode or depth"; exit 1; })
	@cd $(formal_root) && ! $(SBY) -f --prefix $(formal_lane3_bad)/$(2) $(formal_lane3_bad)/$(2).sby \
	  > $(formal_lane3_bad)/$(2).log 2>&1
	@$(call formal_induction_results,$(formal_lane3_bad)/$(2).log)
	@$(call formal_no_proof,$(formal_lane3_bad)/$(2).log,$(2),$(3)) \
	  || { echo "$@: no counterexample or failed induction step on $(3), see $(formal_lane3_bad)/$(2).log"; exit 1; }
endef

# the release rule from before b75b4ac, on lane 0's credit even after a close
model-formal-lane3-bad:
	$(call formal_lane3_mutant,release_lane0_credit.sed,lane0_credit,$(formal_one_close_assertions))

# A held cam_first after a close that no stack takes is never let go, and HOLD_WAIT ends after 7
# or 5 cycles. Each fails within 30 steps of reset.
model-formal-lane3-release-bad:
	$(call formal_lane3_mutant,hold_dropped_first.sed,hold_dropped_first,release_on_credit,48)

model-formal-lane3-wait-bad:
	$(call formal_lane3_mutant,wait_ends_early.sed,wait_ends_early,wait_exact,48)
	$(call formal_lane3_mutant,close_wait_5.sed,close_wait_5,wait_counted|wait_exact,48)

# Testbench run dropped_first at offsets across the window in which the start arrives while the
# cutting cam_first is held, with the close monitor bound. Both simulators run even when the first
# fails, so that each reports the lane that broke.
formal_bench_rtl_1.1 = $(eco_rtl)
formal_bench_rtl_1.3 = $(r13_rtl)
formal_lane3_bench = $(formal_lane3_out)/bench
formal_lane3_runs := $(foreach offset,52 54 56 58 60 62,test=dropped_first,offset=$(offset))

model-formal-lane3-bench:
	@$(formal_release_check)
	@rm -rf $(formal_lane3_bench)
	@mkdir -p $(formal_lane3_bench)
	@cd $(formal_root) && $(call formal_mutant,$(formal_cases)/dropped_first.sed,tb/isabela_dsr_tb.sv,$(formal_lane3_bench)/isabela_dsr_tb.sv)
	@failed=0; \
	for goal in bench bench-sim; do \
	  $(MAKE) --no-print-directory -C $(formal_root) $$goal BENCH_BUILD=$(formal_lane3_bench) \
	    BENCH_RTL="$(formal_bench_rtl_$(FORMAL_RTL))" \
	    BENCH_FILES="tb/dsr_reference.sv $(formal_lane3_bench)/isabela_dsr_tb.sv $(formal_monitor)" \
	    BENCH_RUNS="$(formal_lane3_runs)" || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# on the 1.1 RTL every run must stop on lane 3's close assertion in both simulators
formal_lane3_bench_1.1 := $(formal_lane3_1.1)/bench

model-formal-lane3-bench-1.1-bad:
	@! $(MAKE) --no-print-directory -C $(formal_root) model-formal-lane3-bench FORMAL_RTL=1.1
	@missing=0; \
	for goal in bench bench-sim; do \
	  for run in $(formal_lane3_runs); do \
	    grep -qF 'u_lane3.u_plane_writer.one_close_pending' $(formal_lane3_bench_1.1)/$$goal/$$run.log 2>/dev/null \
	    || { echo "$@: $$goal $$run did not stop on lane 3's close assertion"; missing=$$((missing + 1)); }; \
	  done; \
	done; \
	test $$missing -eq 0
