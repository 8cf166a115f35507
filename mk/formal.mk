formal_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
formal_out := $(formal_root)/build/model/formal
formal_cases := tests/cases/one_close

SBY ?= sby
FORMAL_JOBS ?= 4
FORMAL_LANES ?= 0 1 2 3

# lane 3 is decided by k-induction (model-formal-lane3), the other lanes by abc pdr
formal_pdr_lanes = $(filter-out 3,$(FORMAL_LANES))
formal_tasks = $(addprefix lane,$(formal_pdr_lanes)) monitor reach

# sby log lines shortened to the task name
formal_results = grep -E 'engine_0: Property proved|summary: +(engine_0 .* returned|successful proof|reached cover|failed assertion)|DONE \(' $(1) \
  | sed -E 's/^SBY +[0-9:]+ \[[^]]*one_close_([a-z0-9]+)\] /\1: /; s/summary: +/summary: /'

.PHONY: model-formal model-formal-bad model-formal-bench model-formal-bench-bad \
  model-formal-lane3 model-formal-lane3-bad model-formal-lane3-bench

# sby resolves the files of one_close.sby from the project's root
model-formal:
	@mkdir -p $(formal_out)
	@cd $(formal_root) && $(SBY) -f -j $(FORMAL_JOBS) --prefix $(formal_out)/one_close model/formal/one_close.sby \
	  $(formal_tasks) > $(formal_out)/one_close.log 2>&1; \
	$(call formal_results,$(formal_out)/one_close.log); \
	failed=0; \
	for task in $(formal_tasks); do \
	  grep -q "one_close_$$task\] DONE (PASS, rc=0)" $(formal_out)/one_close.log \
	  || { echo "model-formal: $$task did not pass"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0 || echo "model-formal: $$failed of $(words $(formal_tasks)) tasks failed, see $(formal_out)/one_close.log"; \
	if [ -n "$(filter 3,$(FORMAL_LANES))" ]; then \
	  $(MAKE) --no-print-directory -C $(formal_root) model-formal-lane3 || failed=$$((failed + 1)); \
	fi; \
	test $$failed -eq 0

# the top waits 5 cycles after pix_close, and the proof of lane 1 must end in a counterexample
model-formal-bad:
	@rm -rf $(formal_out)/bad
	@mkdir -p $(formal_out)/bad
	@cd $(formal_root) && sed -f $(formal_cases)/close_wait_5.sed rtl/common/dsr_pixel_distribution.sv \
	  > $(formal_out)/bad/dsr_pixel_distribution.sv
	@cd $(formal_root) && ! cmp -s rtl/common/dsr_pixel_distribution.sv $(formal_out)/bad/dsr_pixel_distribution.sv \
	  || { echo "model-formal-bad: close_wait_5.sed changed nothing"; exit 1; }
	@cd $(formal_root) && sed 's#^rtl/common/dsr_pixel_distribution.sv$$#dsr_pixel_distribution.sv $(formal_out)/bad/dsr_pixel_distribution.sv#' \
	  model/formal/one_close.sby > $(formal_out)/bad/one_close.sby
	@grep -q '^dsr_pixel_distribution.sv ' $(formal_out)/bad/one_close.sby \
	  || { echo "model-formal-bad: one_close.sby no longer names the pixel distribution"; exit 1; }
	@cd $(formal_root) && ! $(SBY) -f --prefix $(formal_out)/bad/one_close $(formal_out)/bad/one_close.sby lane1 \
	  > $(formal_out)/bad/one_close.log 2>&1
	@$(call formal_results,$(formal_out)/bad/one_close.log)
	@grep -q 'one_close_lane1\] DONE (FAIL, rc=2)' $(formal_out)/bad/one_close.log \
	  && grep -q 'summary: counterexample trace' $(formal_out)/bad/one_close.log \
	  || { echo "model-formal-bad: no counterexample, see $(formal_out)/bad/one_close.log"; exit 1; }

# Every run of the testbench with the close monitor bound to the lanes, in Verilator and in the
# simulator. The sign-off bench leaves the monitor out, because it refuses a bench that reaches
# inside the design.
formal_monitor := model/formal/lane_close_monitor.sv
formal_bench := build/model/formal/bench

model-formal-bench:
	@$(MAKE) --no-print-directory -C $(formal_root) bench bench-sim BENCH_BUILD=$(formal_bench) \
	  BENCH_FILES="tb/dsr_reference.sv tb/isabela_dsr_tb.sv $(formal_monitor)"

# the testbench with a pix_close forced into lane 1 must stop on the close assertion
formal_bench_bad := build/model/formal/bench_bad

model-formal-bench-bad:
	@rm -rf $(formal_root)/$(formal_bench_bad)
	@mkdir -p $(formal_root)/$(formal_bench_bad)
	@cd $(formal_root) && sed -f $(formal_cases)/extra_close.sed tb/isabela_dsr_tb.sv > $(formal_bench_bad)/isabela_dsr_tb.sv
	@cd $(formal_root) && ! cmp -s tb/isabela_dsr_tb.sv $(formal_bench_bad)/isabela_dsr_tb.sv \
	  || { echo "model-formal-bench-bad: extra_close.sed changed nothing"; exit 1; }
	@! $(MAKE) --no-print-directory -C $(formal_root) bench BENCH_BUILD=$(formal_bench_bad) \
	  BENCH_FILES="tb/dsr_reference.sv $(formal_bench_bad)/isabela_dsr_tb.sv $(formal_monitor)" BENCH_RUNS=test=framing
	@grep -F 'u_lane1.u_close_monitor.one_close_pending' $(formal_root)/$(formal_bench_bad)/bench/test=framing.log | head -n 1 \
	  | grep . || { echo "model-formal-bench-bad: the close assertion did not fire"; exit 1; }

# Lane 3 by k-induction with lemmas (one_close_induction.sby). The base case and the induction
# step must both pass: a failed step or a time-out is no proof.
formal_lane3_out := $(formal_root)/build/model/formal_lane3
formal_induction_results = grep -E 'summary: +(engine_0 .* returned|successful proof|failed assertion)|DONE \(' $(1) \
  | sed -E 's/^SBY +[0-9:]+ \[[^]]*\/([a-z0-9_]+)\] /\1: /; s/summary: +/summary: /'

model-formal-lane3:
	@rm -rf $(formal_lane3_out)/lane3
	@mkdir -p $(formal_lane3_out)
	@cd $(formal_root) && $(SBY) -f --prefix $(formal_lane3_out)/lane3 model/formal/one_close_induction.sby \
	  > $(formal_lane3_out)/lane3.log 2>&1; \
	$(call formal_induction_results,$(formal_lane3_out)/lane3.log); \
	grep -q 'lane3\] DONE (PASS, rc=0)' $(formal_lane3_out)/lane3.log \
	  && grep -q 'summary: successful proof by k-induction' $(formal_lane3_out)/lane3.log \
	  || { echo "model-formal-lane3: no proof, see $(formal_lane3_out)/lane3.log"; exit 1; }

# With the release rule from before b75b4ac, the same induction must end without a proof: a
# counterexample in the base case or a failed induction step, never a time-out or an error.
model-formal-lane3-bad:
	@rm -rf $(formal_lane3_out)/bad
	@mkdir -p $(formal_lane3_out)/bad
	@cd $(formal_root) && sed -f $(formal_cases)/release_lane0_credit.sed rtl/common/dsr_pixel_distribution.sv \
	  > $(formal_lane3_out)/bad/dsr_pixel_distribution.sv
	@cd $(formal_root) && ! cmp -s rtl/common/dsr_pixel_distribution.sv $(formal_lane3_out)/bad/dsr_pixel_distribution.sv \
	  || { echo "model-formal-lane3-bad: release_lane0_credit.sed changed nothing"; exit 1; }
	@cd $(formal_root) && sed 's#^rtl/common/dsr_pixel_distribution.sv$$#dsr_pixel_distribution.sv $(formal_lane3_out)/bad/dsr_pixel_distribution.sv#' \
	  model/formal/one_close_induction.sby > $(formal_lane3_out)/bad/one_close_induction.sby
	@grep -q '^dsr_pixel_distribution.sv ' $(formal_lane3_out)/bad/one_close_induction.sby \
	  || { echo "model-formal-lane3-bad: one_close_induction.sby no longer names the pixel distribution"; exit 1; }
	@cd $(formal_root) && ! $(SBY) -f --prefix $(formal_lane3_out)/bad/lane3_bad $(formal_lane3_out)/bad/one_close_induction.sby \
	  > $(formal_lane3_out)/bad/lane3_bad.log 2>&1
	@$(call formal_induction_results,$(formal_lane3_out)/bad/lane3_bad.log)
	@log=$(formal_lane3_out)/bad/lane3_bad.log; \
	if grep -q 'lane3_bad\] DONE (FAIL, rc=2)' $$log; then \
	  grep -q 'summary: counterexample trace' $$log; \
	else \
	  grep -q 'returned pass for basecase' $$log && grep -q 'returned FAIL for induction' $$log \
	  && grep -q 'lane3_bad\] DONE (UNKNOWN, rc=4)' $$log; \
	fi && grep -Eq 'summary: +failed assertion one_close_induction\.' $$log \
	  || { echo "model-formal-lane3-bad: neither a counterexample nor a failed induction step, see $$log"; exit 1; }

# Testbench run dropped_first at offsets across the window in which the start arrives while the
# cutting cam_first is held, with the close monitor bound. Both simulators run even when the first
# fails, so that each reports the lane that broke.
formal_lane3_bench := build/model/formal_lane3/bench
formal_lane3_runs := $(foreach offset,52 54 56 58 60 62,test=dropped_first,offset=$(offset))

model-formal-lane3-bench:
	@rm -rf $(formal_root)/$(formal_lane3_bench)
	@mkdir -p $(formal_root)/$(formal_lane3_bench)
	@cd $(formal_root) && sed -f $(formal_cases)/dropped_first.sed tb/isabela_dsr_tb.sv > $(formal_lane3_bench)/isabela_dsr_tb.sv
	@cd $(formal_root) && ! cmp -s tb/isabela_dsr_tb.sv $(formal_lane3_bench)/isabela_dsr_tb.sv \
	  || { echo "model-formal-lane3-bench: dropped_first.sed changed nothing"; exit 1; }
	@failed=0; \
	for goal in bench bench-sim; do \
	  $(MAKE) --no-print-directory -C $(formal_root) $$goal BENCH_BUILD=$(formal_lane3_bench) \
	    BENCH_FILES="tb/dsr_reference.sv $(formal_lane3_bench)/isabela_dsr_tb.sv $(formal_monitor)" \
	    BENCH_RUNS="$(formal_lane3_runs)" || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
