# sky130 reference synthesis

sky130_reference_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifndef SKY130_REFERENCE_SYNTH
include $(sky130_reference_root)/tools/tools.mk
endif

SKY130_REFERENCE_TOP ?= isabela_dsr
SKY130_REFERENCE_DIR ?= build/sky130_reference
SKY130_REFERENCE_SDC ?= constraints/isabela_dsr/func.sdc
SKY130_REFERENCE_THREADS ?= 4

# package first, then units and wrappers
sky130_reference_common = $(wildcard rtl/common/*.sv)
SKY130_REFERENCE_RTL ?= $(filter %_pkg.sv,$(sky130_reference_common)) $(filter-out %_pkg.sv,$(sky130_reference_common)) $(wildcard rtl/sky130/*.sv)

# typical corner, the SRAMs known only by their Liberty and LEF views
sky130_libs_ref = $(PDK_ROOT)/sky130A/libs.ref
sky130_macros = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
sky130_reference_libs = $(sky130_libs_ref)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(foreach macro,$(sky130_macros),$(sky130_libs_ref)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
sky130_reference_lefs = $(sky130_libs_ref)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(sky130_libs_ref)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(foreach macro,$(sky130_macros),$(sky130_libs_ref)/sky130_sram_macros/lef/$(macro).lef)

# probe cells and the low-power family stay out, as on the kit's own flow
sky130_reference_dont_use = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*

.PHONY: sky130-reference
sky130-reference: $(SKY130_REFERENCE_DIR)/$(SKY130_REFERENCE_TOP).v

# reruns on the content of its inputs, not their dates
.PHONY: sky130-reference-hashes
sky130-reference-hashes:

$(SKY130_REFERENCE_DIR)/synth.hash: sky130-reference-hashes
	@mkdir -p $(@D)
	@{ echo '$(SYNTH_VERSION) $(strip $(SKY130_REFERENCE_RTL))'; sha256sum $(SKY130_REFERENCE_RTL) $(SKY130_REFERENCE_SDC) $(filter %.tcl,$(SKY130_REFERENCE_SYNTH)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SKY130_REFERENCE_DIR)/$(SKY130_REFERENCE_TOP).v: $(SKY130_REFERENCE_DIR)/synth.hash
	@test -n "$(PDK_ROOT)" || { echo "sky130-reference: PDK_ROOT is not set" >&2; exit 1; }
	@test -n "$(filter-out rtl/sky130/%,$(SKY130_REFERENCE_RTL))" || { echo "sky130-reference: no design sources besides the wrappers" >&2; exit 1; }
	mkdir -p $(@D)
	rm -f $@
	DESIGN=$(SKY130_REFERENCE_TOP) OUT_DIR=$(@D) THREADS=$(SKY130_REFERENCE_THREADS) \
	RTL_FILES="$(SKY130_REFERENCE_RTL)" SDC_FILE=$(SKY130_REFERENCE_SDC) \
	LIB_FILES="$(sky130_reference_libs)" LEF_FILES="$(sky130_reference_lefs)" \
	DONT_USE_CELLS="$(sky130_reference_dont_use)" \
	TIE_LOW="sky130_fd_sc_hd__conb_1 LO" TIE_HIGH="sky130_fd_sc_hd__conb_1 HI" \
	TMPDIR=/tmp $(SKY130_REFERENCE_SYNTH) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log >&2; exit 1; }
	@test -s $@ || { echo "sky130-reference: no netlist written" >&2; exit 1; }
