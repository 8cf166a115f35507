# one run of the top-level testbench in the simulator: $(call bench_simulate,PLUSARGS)
BENCH_SIMULATOR_OPTIONS = sim --timescale 1ns/1ps --threads 4 --cache $(BENCH_BUILD)/simulator \
  --top $(BENCH_TOP) $(BENCH_DEFINES)
bench_simulate = $(SIMULATOR) $(BENCH_SIMULATOR_OPTIONS) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(1)
