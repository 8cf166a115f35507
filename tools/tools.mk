# synthesis, layout, simulation and equivalence
SYNTH = gatesyn
ROUTER = laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

SYNTH_THREADS ?= 8
ROUTER_THREADS ?= 8

# versions go into the stage hashes, so a new release of a tool rebuilds its stages
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
ROUTER_VERSION := $(shell $(ROUTER) --version 2>/dev/null | head -n 1)

# synthesis, inputs from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# layout stages
ROUTER_RUN = $(ROUTER) -exit -no_init -no_splash -threads $(ROUTER_THREADS)

# sky130 reference
SKY130_REFERENCE_SYNTH = $(SYNTH) tools/synth_sky130.tcl

# options of laypnr's own for the clock tree, sourced by the tree stage
ROUTER_TREE_HOOK = tools/tree_options.tcl

# laypnr's own repair on extracted parasitics, sourced by the ECO stage
ROUTER_ECO_HOOK = tools/eco_repair.tcl
