model_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
model_source := $(model_root)/model
model_out := $(model_root)/build/model

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIME ?= 300

# the cycle model once more with every voxel followed, at two rows and without early cam_first
model_stream_edit := s/ROWS: 3;/ROWS: 2;/; s/ALL_VOXELS: false;/ALL_VOXELS: true;/; s/CLOSES: true;/CLOSES: false;/; s/CREDIT_AGE: 4;/CREDIT_AGE: 1;/

model_runs := lane_protocol scheduler_pipeline scheduler_direct scheduler_stream

.PHONY: model model-tools model-counterexamples
.PHONY: $(addprefix model-run-,$(model_runs))

model: model-formal model-formal-bench $(addprefix model-run-,$(model_runs))

model-tools:
	command -v $(RUMUR) >/dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)
	command -v $(RUMUR) >/dev/null

# runs that must pass

model-run-lane_protocol: model_from := lane_protocol
model-run-lane_protocol: model_edit :=
model-run-scheduler_pipeline: model_from := scheduler_pipeline
model-run-scheduler_pipeline: model_edit :=
model-run-scheduler_direct: model_from := scheduler_pipeline
model-run-scheduler_direct: model_edit := s/WATERMARK_STAGES: 1;/WATERMARK_STAGES: 0;/
model-run-scheduler_stream: model_from := scheduler_pipeline
model-run-scheduler_stream: model_edit := $(model_stream_edit)

$(addprefix model-run-,$(model_runs)): model-run-%: model-tools
	mkdir -p $(model_out)
	sed -e '$(model_edit)' $(model_source)/$(model_from).m > $(model_out)/$*.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $(model_out)/$*.c $(model_out)/$*.m
	$(MODEL_CC) -O2 -mcx16 -o $(model_out)/$* $(model_out)/$*.c -lpthread
	timeout $(MODEL_TIME) $(model_out)/$* > $(model_out)/$*.log 2>&1 || { tail -n 60 $(model_out)/$*.log; echo "$*: error found or time limit reached"; exit 1; }
	grep -q 'No error found' $(model_out)/$*.log
	grep -E '^[[:space:]]+[0-9]+ states' $(model_out)/$*.log | sed 's/^[[:space:]]*/$*: /'

# counterexamples that the models must still find

model_counterexamples := close-ignored close-begins-next close-keeps-credit close-at-once \
  empty-plane-at-once first-beat-lane-0 no-empty-slab close-wait-7 fifo-threshold-10

model-cx-close-ignored: cx_from := lane_protocol
model-cx-close-ignored: cx_edit := s/CLOSE_RULE: CLOSE_WITH_FIRST;/CLOSE_RULE: CLOSE_IGNORED;/
model-cx-close-ignored: cx_expect := lane and top number the plane differently

model-cx-close-begins-next: cx_from := lane_protocol
model-cx-close-begins-next: cx_edit := s/CLOSE_RULE: CLOSE_WITH_FIRST;/CLOSE_RULE: CLOSE_BEGINS_NEXT;/
model-cx-close-begins-next: cx_expect := consumed-row tag outside its window

model-cx-close-keeps-credit: cx_from := lane_protocol
model-cx-close-keeps-credit: cx_edit := s/CLOSE_DROPS_CREDIT: true;/CLOSE_DROPS_CREDIT: false;/
model-cx-close-keeps-credit: cx_expect := plane begins before the last plane

model-cx-close-at-once: cx_from := lane_protocol
model-cx-close-at-once: cx_edit := s/CLOSE_AFTER_DRAIN: true;/CLOSE_AFTER_DRAIN: false;/
model-cx-close-at-once: cx_expect := gather reads a row under write

model-cx-empty-plane-at-once: cx_from := lane_protocol
model-cx-empty-plane-at-once: cx_edit := s/EMPTY_PLANE_AFTER_DRAIN: true;/EMPTY_PLANE_AFTER_DRAIN: false;/
model-cx-empty-plane-at-once: cx_expect := pix_first with pix_close inside a plane

model-cx-first-beat-lane-0: cx_from := lane_protocol
model-cx-first-beat-lane-0: cx_edit := s/CLOSE_WAITS_ALL_LANES: true;/CLOSE_WAITS_ALL_LANES: false;/
model-cx-first-beat-lane-0: cx_expect := pix_close while a close is pending

model-cx-no-empty-slab: cx_from := lane_protocol
model-cx-no-empty-slab: cx_edit := s/EMPTY_SLABS: true;/EMPTY_SLABS: false;/
model-cx-no-empty-slab: cx_expect := liveness property "block drains once the camera stops" violated

model-cx-close-wait-7: cx_from := scheduler_pipeline
model-cx-close-wait-7: cx_edit := s/CLOSE_WAIT: 8;/CLOSE_WAIT: 7;/
model-cx-close-wait-7: cx_expect := segment without row credit

model-cx-fifo-threshold-10: cx_from := scheduler_pipeline
model-cx-fifo-threshold-10: cx_edit := $(model_stream_edit); s/THRESHOLD: 32;/THRESHOLD: 10;/
model-cx-fifo-threshold-10: cx_expect := voxel FIFO overflows

.PHONY: $(addprefix model-cx-,$(model_counterexamples))

model-counterexamples: $(addprefix model-cx-,$(model_counterexamples))

# covers are taken out so that a failed liveness check is reported on its own,
# and one thread keeps the search order and so the trace the same from run to run
$(addprefix model-cx-,$(model_counterexamples)): model-cx-%: model-tools
	mkdir -p $(model_out)
	sed -e '$(cx_edit)' -e '/^ *cover "/{' -e ':a' -e '/;$$/d' -e 'N' -e 'ba' -e '}' $(model_source)/$(cx_from).m > $(model_out)/cx-$*.m
	$(RUMUR) --threads 1 --deadlock-detection off --output $(model_out)/cx-$*.c $(model_out)/cx-$*.m
	$(MODEL_CC) -O2 -mcx16 -o $(model_out)/cx-$* $(model_out)/cx-$*.c -lpthread
	! timeout $(MODEL_TIME) $(model_out)/cx-$* > $(model_out)/cx-$*.log 2>&1
	grep -F -q '$(cx_expect)' $(model_out)/cx-$*.log || { tail -n 40 $(model_out)/cx-$*.log; echo "cx-$*: expected counterexample not found"; exit 1; }
	echo 'cx-$*: $(cx_expect)'
