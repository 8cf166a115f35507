# Release 1.1's reference netlist, sign-off and own checks on the ECO layouts. Make read this file with
# the files of mk/ up to commit 1e66c5d.
# the 1.1 RTL is synthesized only as the reference for sign-off's equivalence; the layout takes the patch
.PHONY: reference-eco sky130-reference-eco release-hashes
reference-eco: $(ECO_TOP_BUILD)/synth.v
release-hashes:

$(ECO_TOP_BUILD)/synth.hash: $(top_views) release-hashes
	$(call stage_hash,$(eco_top_rtl) $(top_views) tools/synth.tcl $(top_flow),$(SYNTH_VERSION) $(strip $(eco_top_rtl)))

$(ECO_TOP_BUILD)/synth.v: $(ECO_TOP_BUILD)/synth.hash
	$(call stage_run,$(TOP),$(ECO_TOP_BUILD),PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(ECO_TOP_BUILD) DESIGN=$(TOP) BLOCK_VIEW_DIR=$(TOP_VIEWS) TMPDIR=/tmp,reference,OUT_DIR=$(ECO_TOP_BUILD) THREADS=$(SYNTH_THREADS) RTL_FILES="$(eco_top_rtl)" SDC_FILE=constraints/$(TOP)/func.sdc $(SYNTH_RUN))
	@grep -q '^ *revision_code ' $@ || { echo "reference-eco: the netlist keeps no revision_code instance" >&2; exit 1; }
	@test $$(grep -cE '^ *sg13g2_tie(hi|lo) u_(kit|metal)[0-3]_(high|low) ' $@) -eq 16 || { echo "reference-eco: the revision wrapper lost tie cells" >&2; exit 1; }

# the 1.1 top keeps 1.0's routes of the port nets, so the router's logs are 1.0's and the ECO's
eco_port_logs = $(TOP_BUILD)/logs/eco_func.log $(TOP_BUILD)/logs/eco_shift.log \
  $(ECO_TOP_BUILD)/logs/eco_route.log $(ECO_TOP_BUILD)/logs/eco_repair_func.log $(ECO_TOP_BUILD)/logs/eco_repair_shift.log

eco_check_vars := CHECKS_BUILD=$(ECO_OWN_CHECKS) ECO_CHECKS_BUILD=$(ECO_OWN_CHECKS) CHECK_SIGNOFF=$(ECO_SIGNOFF) CHECK_RTL="$(eco_rtl)" \
  CHECK_TOP_SYNTH=$(ECO_TOP_BUILD)/synth.v CHECK_TOP_ROUTED=$(ECO_TOP_BUILD)/final.v \
  CHECK_LANE_SYNTH=$(LANE_BUILD)/synth.v CHECK_LANE_ROUTED=$(ECO_LANE_BUILD)/final.v \
  CHECK_TOP_CHAINS=$(TOP_BUILD)/scan_chains.txt CHECK_LANE_CHAINS=$(LANE_BUILD)/scan_chains.txt \
  CHECK_TOP_DEF=$(ECO_TOP_BUILD)/final.def CHECK_TOP_PLACED=$(TOP_BUILD)/placed.def CHECK_LANE_DEF=$(ECO_LANE_BUILD)/final.def \
  CHECK_TOP_SPEF=$(ECO_TOP_BUILD)/final.spef CHECK_LANE_SPEF=$(ECO_LANE_BUILD)/final.spef \
  CHECK_LANE_FILLED_GDS=$(ECO_LANE_BUILD)/filled.gds CHECK_TOP_FILLED_GDS=$(ECO_TOP_BUILD)/filled.gds \
  CHECK_TOP_VIEWS=$(ECO_TOP_BUILD)/views \
  SKY130_REFERENCE_DIR=build/eco/sky130_reference SKY130_REFERENCE_RTL="$(eco_sky130_rtl)" \
  PORT_NETS_BUILD=$(ECO_TOP_BUILD) PORT_NETS_RUN=$(TOP_BUILD) PORT_NETS_OUT=$(ECO_OWN_CHECKS)/port_nets \
  PORT_NETS_ECO_LOGS="$(eco_port_logs)"

# the checks that 1.1 adds to 1.0's
eco_own_checks := revision-ties revision-ties-bad base-layers base-layers-bad full-layers full-layers-bad \
  port-nets port-nets-bad bench-eco-sky130 bench-eco-kit-bad bench-eco-revision-bad \
  bench-revision-builds bench-revision-builds-bad bench-eco-mutants-bad

# sign-off of release 1.1, the lane first, since the top's levels check reads the lane's run
.PHONY: signoff-eco-lane signoff-eco-top own-checks-eco

# the 1.0 base of each level is built from the checkout first, as 1.0's own sign-off builds it
signoff-eco-lane: gds-lane eco-lane
	@mkdir -p $(ECO_SIGNOFF)
	$(call signoff_whole,eco/signoff/dsr_lane.toml,$(ECO_SIGNOFF)/dsr_lane)

signoff-eco-top: signoff-eco-lane views-lane gds-top eco-top reference-eco
	$(call signoff_whole,eco/signoff/isabela_dsr.toml,$(ECO_SIGNOFF)/isabela_dsr)

own-checks-eco: reference-eco
	@$(MAKE) --no-print-directory own-checks $(eco_check_vars) own_checks="$(own_checks) $(eco_own_checks)"
