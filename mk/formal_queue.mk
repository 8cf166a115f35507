queue_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
queue_out := $(queue_root)/build/model/queue_drained
queue_cases := tests/cases/queue_drained
queue_sby := model/formal/queue_drained.sby

# the top tasks read the pixel distribution that FORMAL_RTL selects (mk/formal.mk), 1.3's by default
queue_run_sby = $(queue_out)/queue_drained.sby
queue_sby_copy = sed 's|^rtl/common/dsr_pixel_distribution\.sv$$|dsr_pixel_distribution.sv $(formal_pixel)|' $(queue_sby) > $(queue_run_sby) \
  && grep -qxF 'dsr_pixel_distribution.sv $(formal_pixel)' $(queue_run_sby) \
  || { echo "$@: $(queue_sby) no longer names the pixel distribution"; exit 1; }

SBY ?= sby
FORMAL_QUEUE_JOBS ?= 2

queue_proof_tasks := lane top0 top1 top2 top3 reach top_reach
queue_bad_tasks := credit_free rows_held

# sby log lines shortened to the task name
queue_results = grep -E 'summary: +(engine_0 .* returned|successful proof|reached cover|failed assertion)|DONE \(' $(1) \
  | sed -E 's/^SBY +[0-9:]+ \[[^]]*\/queue_drained_([a-z0-9_]+)\] /\1: /; s/summary: +/summary: /'

# $(1) edit, $(2) and $(3) lines that the copy must remove and add against the RTL
define queue_mutant
@mkdir -p $(queue_out)
@cd $(queue_root) && sed -f $(queue_cases)/$(1).sed rtl/common/dsr_plane_writer.sv > $(queue_out)/$(1).sv
@cd $(queue_root) && diff rtl/common/dsr_plane_writer.sv $(queue_out)/$(1).sv > $(queue_out)/$(1).diff; \
removed=$$(grep -c '^<' $(queue_out)/$(1).diff); added=$$(grep -c '^>' $(queue_out)/$(1).diff); \
test "$$removed $$added" = "$(2) $(3)" \
  || { echo "$(1).sed removes $$removed and adds $$added lines, expected $(2) and $(3)"; exit 1; }
endef

.PHONY: model-formal-queue model-formal-queue-bad

# Every task must pass: the lane's miter by k-induction, the writer's input checks under the
# pixel distribution by abc pdr, and both cover tasks. A time-out or a failed step is no proof.
model-formal-queue:
	@$(formal_release_check)
	@mkdir -p $(queue_out)
	@cd $(queue_root) && $(queue_sby_copy)
	$(call queue_mutant,write_word_step,1,2)
	@cd $(queue_root) && $(SBY) -f -j $(FORMAL_QUEUE_JOBS) --prefix $(queue_out)/queue_drained $(queue_run_sby) \
	  $(queue_proof_tasks) > $(queue_out)/queue_drained.log 2>&1; \
	log=$(queue_out)/queue_drained.log; \
	$(call queue_results,$$log); \
	failed=0; \
	for task in $(queue_proof_tasks); do \
	  grep -q "queue_drained_$$task\] DONE (PASS, rc=0)" $$log \
	  || { echo "model-formal-queue: $$task did not pass"; failed=$$((failed + 1)); }; \
	done; \
	grep -q "queue_drained_lane\] summary: successful proof by k-induction" $$log \
	  || { echo "model-formal-queue: no k-induction proof of the miter"; failed=$$((failed + 1)); }; \
	for task in top0 top1 top2 top3; do \
	  grep -q "queue_drained_$$task\] summary: engine_0 (abc pdr) returned PASS" $$log \
	  || { echo "model-formal-queue: no pdr proof for $$task"; failed=$$((failed + 1)); }; \
	done; \
	for cover in queue_drained_lane.mutant_acts queue_drained_top.segment_reaches_writer \
	  queue_drained_top.close_reaches_writer; do \
	  grep -q "reached cover statement $$cover " $$log \
	  || { echo "model-formal-queue: $$cover not reached"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0 || { echo "model-formal-queue: $$failed checks failed, see $$log"; exit 1; }

# Without segment_on_credit the mutant must show at the bank port, and with queue_drained stuck
# at 0 in written_rows the watermark must differ. Both must end in a counterexample.
model-formal-queue-bad:
	@$(formal_release_check)
	@mkdir -p $(queue_out)
	@cd $(queue_root) && $(queue_sby_copy)
	$(call queue_mutant,write_word_step,1,2)
	$(call queue_mutant,written_rows_held,2,1)
	@cd $(queue_root) && ! $(SBY) -f -j $(FORMAL_QUEUE_JOBS) --prefix $(queue_out)/queue_drained $(queue_run_sby) \
	  $(queue_bad_tasks) > $(queue_out)/queue_drained_bad.log 2>&1
	@$(call queue_results,$(queue_out)/queue_drained_bad.log)
	@log=$(queue_out)/queue_drained_bad.log; failed=0; \
	for task in $(queue_bad_tasks); do \
	  grep -q "queue_drained_$$task\] DONE (FAIL, rc=2)" $$log \
	  && grep -Eq "queue_drained_$$task\] summary: +failed assertion queue_drained_lane\.(ports_match|write_port_match) " $$log \
	  || { echo "model-formal-queue-bad: $$task has no counterexample at the writer's outputs"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0 || { echo "model-formal-queue-bad: see $$log"; exit 1; }
