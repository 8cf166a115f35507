# whole sign-off of both levels from their sources, then the project's own checks
SIGNOFF_THREADS ?= 8

# only SIGNOFF PASS passes; OPEN and FAIL stop make with the verdict shown
define signoff_whole
	@mkdir -p build/signoff
	@echo "signoff $(1)"
	@TMPDIR=/tmp signoff run $(1) -j $(SIGNOFF_THREADS) --out $(2) > $(2).log 2>&1; \
	  grep -E '^(FAIL|ERROR) ' $(2).log; \
	  verdict=$$(grep -E '^SIGNOFF ' $(2).log | tail -n 1); \
	  echo "$$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac
endef

.PHONY: signoff signoff-lane signoff-top handoff

signoff-lane: gds-lane views-lane
	$(call signoff_whole,signoff/dsr_lane.toml,build/signoff/dsr_lane)

# the top's levels check reads the lane's whole run, so the lane goes first
signoff-top: signoff-lane gds-top
	$(call signoff_whole,signoff/isabela_dsr.toml,build/signoff/isabela_dsr)

signoff: signoff-top
	$(MAKE) own-checks

# hand-off views of both levels
handoff_lane := build/dsr_lane/final.gds build/dsr_lane/final.v build/dsr_lane/final.spef \
  build/isabela_dsr/views/dsr_lane.lef build/isabela_dsr/views/dsr_lane_slow.lib \
  build/isabela_dsr/views/dsr_lane_typ.lib build/isabela_dsr/views/dsr_lane_fast.lib \
  constraints/dsr_lane/func.sdc constraints/dsr_lane/shift.sdc
handoff_top := build/isabela_dsr/final.gds build/isabela_dsr/final.v build/isabela_dsr/final.spef \
  constraints/isabela_dsr/func.sdc constraints/isabela_dsr/shift.sdc

handoff: gds-lane views-lane gds-top
	@mkdir -p build/handoff/dsr_lane build/handoff/isabela_dsr
	cp $(handoff_lane) build/handoff/dsr_lane/
	cp $(handoff_top) build/handoff/isabela_dsr/
	cp doc/memory_map.rst build/handoff/
	@echo "hand-off views in build/handoff"
