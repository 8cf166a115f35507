.PHONY: port-nets port-nets-bad

# the layout, and the run whose logs and reports go with it
PORT_NETS_BUILD ?= build/isabela_dsr
PORT_NETS_DEF ?= $(PORT_NETS_BUILD)/final.def
PORT_NETS_VIEWS ?= $(PORT_NETS_BUILD)/views
PORT_NETS_RUN ?= $(PORT_NETS_BUILD)
PORT_NETS_ECO_LOGS ?= $(sort $(wildcard $(PORT_NETS_RUN)/logs/eco_*.log))
PORT_NETS_OUT ?= build/ports
PORT_NETS_PATTERN ?= reg_*
PORT_NETS_COUNT ?= 77
PORT_NETS_THREADS ?= 4
PORT_NETS_PYTHON ?= python3

port_nets_logs := $(PORT_NETS_RUN)/logs/groute.log $(PORT_NETS_RUN)/logs/route.log
port_nets_congestion := $(PORT_NETS_RUN)/reports/groute_congestion.rpt

port-nets:
	@mkdir -p $(PORT_NETS_OUT)
	@for file in $(PORT_NETS_DEF) $(PORT_NETS_VIEWS)/dsr_lane.lef $(port_nets_logs) $(port_nets_congestion); do \
	  test -s $$file || { echo "$@: $$file is missing" >&2; exit 1; }; \
	done
	@start=$$(date +%s); \
	PROJECT_ROOT=$(CURDIR) BLOCK_VIEW_DIR=$(PORT_NETS_VIEWS) PORT_NETS_DEF=$(PORT_NETS_DEF) PORT_NETS_PATTERN='$(PORT_NETS_PATTERN)' \
	  PORT_NETS_DATA=$(PORT_NETS_OUT)/layout.txt \
	  timeout -k 10 600 openroad -exit -no_init -no_splash -threads $(PORT_NETS_THREADS) flow/isabela_dsr/port_nets.tcl \
	  > $(PORT_NETS_OUT)/layout.log 2>&1 \
	  || { grep -E '^(port_nets|Error)' $(PORT_NETS_OUT)/layout.log | tail -n 20 >&2; echo "$@: the layout was not measured" >&2; exit 1; }; \
	$(PORT_NETS_PYTHON) flow/isabela_dsr/route_log.py --data $(PORT_NETS_OUT)/layout.txt --def $(PORT_NETS_DEF) \
	  --groute-log $(PORT_NETS_RUN)/logs/groute.log --congestion $(port_nets_congestion) --route-log $(PORT_NETS_RUN)/logs/route.log \
	  $(foreach log,$(PORT_NETS_ECO_LOGS),--eco-log $(log)) --ports $(PORT_NETS_COUNT) --out $(PORT_NETS_OUT)/port_nets.txt \
	  || { echo "$@: no report" >&2; exit 1; }; \
	echo "$@: $$(( $$(date +%s) - start )) s"

# The report must fail on a route log without its iteration lines, and on a layout without its nets.
port_nets_bad := $(PORT_NETS_OUT)/bad
port_nets_cases := tests/cases/port_nets

port-nets-bad:
	@rm -rf $(port_nets_bad)
	@mkdir -p $(port_nets_bad)/logs $(port_nets_bad)/reports
	@for file in $(port_nets_logs) $(port_nets_congestion) $(PORT_NETS_DEF); do \
	  test -s $$file || { echo "$@: $$file is missing" >&2; exit 1; }; \
	done
	@cp $(PORT_NETS_RUN)/logs/groute.log $(PORT_NETS_ECO_LOGS) $(port_nets_bad)/logs/
	@cp $(port_nets_congestion) $(port_nets_bad)/reports/
	@sed -f $(port_nets_cases)/no_iterations.sed $(PORT_NETS_RUN)/logs/route.log > $(port_nets_bad)/logs/route.log
	@sed -f $(port_nets_cases)/no_nets.sed $(PORT_NETS_DEF) > $(port_nets_bad)/no_nets.def
	@! cmp -s $(PORT_NETS_RUN)/logs/route.log $(port_nets_bad)/logs/route.log || { echo "$@: the iteration lines were not taken out" >&2; exit 1; }
	@missed=0; \
	for case in "no_iterations PORT_NETS_RUN=$(port_nets_bad) unparsed" "no_nets PORT_NETS_DEF=$(port_nets_bad)/no_nets.def routed wire"; do \
	  set -- $$case; name=$$1; setting=$$2; shift 2; pattern="$$*"; \
	  if output=$$($(MAKE) --no-print-directory port-nets $$setting PORT_NETS_OUT=$(port_nets_bad)/$$name 2>&1); then \
	    echo "$@: $$name was not caught, the report was written"; missed=1; \
	  elif echo "$$output" | grep -q "$$pattern"; then \
	    echo "$@: $$name caught: $$(echo "$$output" | grep -m 1 "$$pattern")"; \
	  else \
	    echo "$@: $$name failed without the expected cause"; echo "$$output" | tail -n 5; missed=1; \
	  fi; \
	done; \
	test $$missed -eq 0
