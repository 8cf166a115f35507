# equivalence of the lane's placed netlist with its RTL

EQUIVALENCE_BUDGET_S ?= 1200
EQUIVALENCE_THREADS ?= 4

lane_equivalence = $(LANE_BUILD)/equivalence
lane_clocks = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(lane_json))

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder with every input in in/
define equivalence_run
	@cd "$$(readlink -f $(1))" && start=$$(date +%s.%N); \
	$(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	grep -h 'Verdict:' run.log | sed 's/.*Verdict: //'; \
	echo "$(2): eqcheck exit $$status after $$seconds s"; \
	echo "$$status $$seconds" > status.txt
endef

.PHONY: equivalence-lane equivalence-lane-bad
equivalence-lane: place-lane
	@rm -rf $(lane_equivalence)
	@mkdir -p $(lane_equivalence)/in $(lane_equivalence)/synth
	@echo "$(LANE) equivalence: $(LANE_BUILD)/placed.odb against the RTL"
	@$(lane_env) OUT_DIR=$(lane_equivalence)/synth STAGES_DIR=$(lane_equivalence)/in/stages \
	  THREADS=$(SYNTH_THREADS) RTL_FILES="$(LANE_RTL)" SDC_FILE=constraints/$(LANE)/func.sdc \
	  JOB_TEMPLATE=tools/equivalence.yaml JOB_FILE=$(lane_equivalence)/job.yaml \
	  REFERENCE_ARGS=$(lane_equivalence)/reference.args CLOCKS="$(lane_clocks)" \
	  BUDGET_S=$(EQUIVALENCE_BUDGET_S) JOB_THREADS=$(EQUIVALENCE_THREADS) \
	  $(SYNTH) tools/equivalence_synth.tcl > $(lane_equivalence)/synth.log 2>&1 \
	  || { tail -n 20 $(lane_equivalence)/synth.log >&2; exit 1; }
	@cmp -s $(lane_equivalence)/synth/synth.v $(LANE_BUILD)/synth.v \
	  || { echo "equivalence-lane: the stages belong to another netlist than $(LANE_BUILD)/synth.v" >&2; exit 1; }
	@$(SYNTH) ref $$(cat $(lane_equivalence)/reference.args) --findings $(lane_equivalence)/in/findings.txt \
	  -o $(lane_equivalence)/in/ref.v $(LANE_RTL) > $(lane_equivalence)/ref.log 2>&1 \
	  || { tail -n 20 $(lane_equivalence)/ref.log >&2; exit 1; }
	@$(lane_env) EQUIVALENCE_DB=$(LANE_BUILD)/placed.odb EQUIVALENCE_NETLIST=$(lane_equivalence)/in/netlist.v \
	  $(ROUTER_RUN) tools/equivalence_netlist.tcl > $(lane_equivalence)/netlist.log 2>&1 \
	  || { tail -n 20 $(lane_equivalence)/netlist.log >&2; exit 1; }
	$(call equivalence_run,$(lane_equivalence),equivalence-lane)
	@read status seconds < $(lane_equivalence)/status.txt; test $$status -eq 0 && exit 0; \
	  cd "$$(readlink -f $(lane_equivalence))"; \
	  grep -hE 'difference|diagnosis|budget' run.log | sed 's/^.*\[eqcheck\] //' >&2; \
	  $(EQUIVALENCE) open --config job.yaml open.txt > open.log 2>&1; \
	  cat open.log open.txt 2>/dev/null | head -n 20 >&2; \
	  echo "equivalence-lane: not proved, see $(lane_equivalence)/run.log and open.txt" >&2; exit 1

# a NAND turned into a NOR in a copy of the netlist must be found
lane_equivalence_bad = $(LANE_BUILD)/equivalence_bad
equivalence-lane-bad: equivalence-lane
	@rm -rf $(lane_equivalence_bad)
	@mkdir -p $(lane_equivalence_bad)
	@cp -r $(lane_equivalence)/in $(lane_equivalence)/job.yaml $(lane_equivalence_bad)/
	@sed -i '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(lane_equivalence_bad)/in/netlist.v
	@! cmp -s $(lane_equivalence)/in/netlist.v $(lane_equivalence_bad)/in/netlist.v \
	  || { echo "equivalence-lane-bad: no NAND to change" >&2; exit 1; }
	$(call equivalence_run,$(lane_equivalence_bad),equivalence-lane-bad)
	@read status seconds < $(lane_equivalence_bad)/status.txt; \
	  test $$status -eq 1 || { echo "equivalence-lane-bad: exit $$status, not the difference expected" >&2; exit 1; }
	@echo "equivalence-lane-bad: the changed netlist was told apart from the RTL"
