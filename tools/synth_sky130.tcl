set design $::env(DESIGN)
set out $::env(OUT_DIR)

# libraries, macros last
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES)
read_lef {*}$::env(LEF_FILES)
set_thread_count $::env(THREADS)
set_tie_cells -low $::env(TIE_LOW) -high $::env(TIE_HIGH)

read_rtl -top $design {*}$::env(RTL_FILES)
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 10 > $out/synth_paths.txt
write_netlist $out/$design.v
