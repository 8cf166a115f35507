# release 1.1 sources, and the sky130 reference, which keeps release 1.1's RTL
release_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef SYNTH_RUN
include $(release_root)/tools/tools.mk
endif
ifndef stage_run
include $(release_root)/flow/common/stage.mk
endif

ECO_LANE_BUILD ?= build/eco/dsr_lane
ECO_TOP_BUILD ?= build/eco/isabela_dsr
ECO_SIGNOFF ?= build/signoff/eco
ECO_OWN_CHECKS ?= build/own_checks_eco

# 1.1 sources: release 1.0's with the register file replaced and the revision wrapper added
eco_json := eco/design.json
eco_rtl := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(eco_json))
eco_top_rtl := $(subst rtl/common/dsr_register_file.sv,eco/rtl/common/dsr_register_file.sv,$(TOP_RTL)) eco/rtl/ihp/revision_code.sv
eco_sky130_rtl := $(filter %_pkg.sv,$(eco_rtl)) $(filter-out %_pkg.sv rtl/ihp/% eco/rtl/ihp/%,$(eco_rtl)) \
  $(wildcard rtl/sky130/*.sv) eco/rtl/sky130/revision_code.sv

.PHONY: sky130-reference-eco
sky130-reference-eco:
	@$(MAKE) --no-print-directory sky130-reference SKY130_REFERENCE_DIR=build/eco/sky130_reference SKY130_REFERENCE_RTL="$(eco_sky130_rtl)"
