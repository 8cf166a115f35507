# whole sign-off of both levels from their sources, then the project's own checks
SIGNOFF_THREADS ?= 8

# --record writes the runs' figures to runs/signoff.csv
SIGNOFF_OPTIONS ?=

# only SIGNOFF PASS passes; OPEN and FAIL stop make with the verdict shown
define signoff_whole
	@mkdir -p build/signoff
	@echo "signoff $(1)"
	@TMPDIR=/tmp signoff run $(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) --out $(2) > $(2).log 2>&1; \
	  grep -E '^(FAIL|ERROR) ' $(2).log; \
	  verdict=$$(grep -E '^SIGNOFF ' $(2).log | tail -n 1); \
	  echo "$$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac
endef

.PHONY: signoff signoff-1.0 signoff-lane signoff-top

signoff-lane: gds-lane views-lane
	$(call signoff_whole,signoff/dsr_lane.toml,build/signoff/dsr_lane)

# the top's levels check reads the lane's whole run, so the lane goes first
signoff-top: signoff-lane gds-top
	$(call signoff_whole,signoff/isabela_dsr.toml,build/signoff/isabela_dsr)

# release 1.0 as released
signoff-1.0: signoff-top
	$(MAKE) own-checks

# release 1.3: the 1.1 lane from the 1.0 lane and its ECO, the 1.3 top laid out from its RTL, and
# only 1.3 is signed off
signoff: signoff-1.3-top
	$(MAKE) own-checks-1.3
