set root $::env(PROJECT_ROOT)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
source $root/flow/common/platform.tcl
source $root/flow/$design/config.tcl

read_liberty -dont_use $synthesis_dont_use $cell_lib(slow)
foreach macro $macros { read_liberty $sram_dir/lib/${macro}_$macro_corner(slow).lib }
if {[info exists blocks]} {
  foreach block $blocks { read_liberty $block_view_dir/${block}_slow.lib }
}
read_lef $tech_lef $cell_lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
if {[info exists blocks]} {
  foreach block $blocks { read_lef $block_view_dir/$block.lef }
}
set_thread_count $::env(THREADS)
set_tie_cells -low $tie_low -high $tie_high

# the library bars the scan clock gate, which the RTL's clock gate wrapper places by name
unset_dont_use sg13g2_slgcp_1

read_rtl -top $design {*}$::env(RTL_FILES)
set_reset_inputs $reset_port

# registers stay as written, so that equivalence and the register checks can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
write_cell_counts -netlist $out/synth.v -top $design -macro_lib $sram_dir/lib/[lindex $macros 0]_$macro_corner(slow).lib $out/synth_cells_all.txt

# logic cells, without buffers, ties and macros
set counts [open $out/synth_cells_all.txt]
set logic_cells 0
set logic_area 0.0
set flops 0
set flop_area 0.0
while {[gets $counts line] >= 0} {
  if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(sg13g2_\S+)$} $line -> count area cell]} continue
  if {[regexp {^sg13g2_(buf|tiehi|tielo)} $cell]} continue
  incr logic_cells $count
  set logic_area [expr {$logic_area + $area}]
  if {[regexp {^sg13g2_(dfrbp|sdf)} $cell]} {
    incr flops $count
    set flop_area [expr {$flop_area + $area}]
  }
}
close $counts
set summary [open $out/synth_cells.txt w]
puts $summary "logic_cells $logic_cells"
puts $summary "logic_area_um2 [format %.1f $logic_area]"
puts $summary "flops $flops"
puts $summary "flop_area_um2 [format %.1f $flop_area]"
close $summary
