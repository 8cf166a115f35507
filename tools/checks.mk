# the project's own checks in poppy, four states from X

CHECK_SIMULATOR_THREADS ?= 4

# $(call check_simulate,CACHE,TOP,FILES AND PLUSARGS), RTL with the kits' models
check_simulate = $(SIMULATOR) sim --timescale 1ns/1ps --threads $(CHECK_SIMULATOR_THREADS) --cache $(1) \
  -DFUNCTIONAL -DUNIT_DELAY= --top $(2) $(3)

# netlists run with the timing blocks of the cell models off
check_simulate_netlist = $(SIMULATOR) sim --timescale 1ns/1ps --threads $(CHECK_SIMULATOR_THREADS) --cache $(1) \
  -DFUNCTIONAL -DUNIT_DELAY= -nospecify --top $(2) $(3)

# $(call check_define,NAME) defines a macro for the harness
check_define = -D$(1)
