ECO_LANE_BUILD ?= build/eco/dsr_lane
ECO_TOP_BUILD ?= build/eco/isabela_dsr
ECO_CHECKS_BUILD ?= build/checks11

.PHONY: revision-ties revision-ties-bad

# the REVISION field from its tie cells, in the routed top

REVISION_KIT ?= 1
REVISION_METAL ?= 0
REVISION_TIES_DEF ?= $(ECO_TOP_BUILD)/final.def
eco_ties = $(ECO_CHECKS_BUILD)/revision_ties

# $(call eco_ties_run,LOG,DEF) passes on exit 0 and a PASS line
eco_ties_run = python3 checks/revision_ties.py --def $(2) --kit $(REVISION_KIT) --metal $(REVISION_METAL) > $(1) 2>&1; \
  status=$$?; cat $(1); test $$status -eq 0 && grep -q '^PASS revision ties' $(1)

revision-ties:
	@mkdir -p $(eco_ties)
	@$(call check_require,$(REVISION_TIES_DEF))
	@$(call check_identify,$(REVISION_TIES_DEF))
	@$(call eco_ties_run,$(eco_ties)/top.log,$(REVISION_TIES_DEF))

# the top without the pair of METAL bit 2, after a sample block of the release's ties has passed
eco_ties_bad = $(eco_ties)/bad
eco_ties_pair = metal2
eco_ties_sample = tests/cases/revision_ties/tie_block.def

revision-ties-bad:
	@mkdir -p $(eco_ties_bad)
	@$(call check_require,$(REVISION_TIES_DEF))
	@{ $(call eco_ties_run,$(eco_ties_bad)/sample.log,$(eco_ties_sample)); } > /dev/null \
	  || { echo "$@: the check failed the sample block, see $(eco_ties_bad)/sample.log" >&2; exit 1; }
	@python3 tests/cases/revision_ties/remove_pair.py --def $(REVISION_TIES_DEF) --pair $(eco_ties_pair) \
	  --out $(eco_ties_bad)/removed_pair.def
	@{ $(call eco_ties_run,$(eco_ties_bad)/removed_pair.log,$(eco_ties_bad)/removed_pair.def); } > /dev/null \
	  && { echo "$@: the check passed the top without the pair $(eco_ties_pair)"; exit 1; }; \
	missed=0; \
	for side in high low; do \
	  $(call check_expect,removed_pair $$side,^FAIL $(eco_ties_pair): u_register_file.u_revision_code.u_$(eco_ties_pair)_$$side is missing,cat $(eco_ties_bad)/removed_pair.log); \
	done; \
	test $$missed -eq 0
