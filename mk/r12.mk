# release 1.2: the 1.1 RTL with the pixel distribution's release rule changed and METAL 1 on IHP
r12_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# eco/1.2/design.json names the patched copy by this path
R12_RTL_DIR := build/r12/rtl
r12_pixel := $(R12_RTL_DIR)/dsr_pixel_distribution.sv
r12_patch := eco/1.2/rtl/dsr_pixel_distribution.patch

# the 1.1 lists are set in release.mk, which make reads after this file
r12_swap = $(subst rtl/common/dsr_pixel_distribution.sv,$(r12_pixel),$(subst eco/rtl/ihp/revision_code.sv,eco/metal/rtl/ihp/revision_code.sv,$(1)))
r12_rtl = $(call r12_swap,$(eco_rtl))
r12_top_rtl = $(call r12_swap,$(eco_top_rtl))

.PHONY: rtl-1.2 r12-rtl-copy

rtl-1.2: $(r12_pixel)

# the copy is written again only when its content changes
$(r12_pixel): r12-rtl-copy
r12-rtl-copy:
	@mkdir -p $(R12_RTL_DIR)
	@patch -s -o - rtl/common/dsr_pixel_distribution.sv $(r12_patch) > $(r12_pixel).new \
	  || { rm -f $(r12_pixel).new; echo "rtl-1.2: $(r12_patch) does not apply" >&2; exit 1; }
	@grep -q 'assign release_held = hold_state == HOLD_CREDIT && (close_held ? &credit' $(r12_pixel).new \
	  || { rm -f $(r12_pixel).new; echo "rtl-1.2: the patched copy lacks the 1.2 release rule" >&2; exit 1; }
	@if cmp -s $(r12_pixel).new $(r12_pixel); then rm -f $(r12_pixel).new; else mv $(r12_pixel).new $(r12_pixel); fi
