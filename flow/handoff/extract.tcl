set root $::env(PROJECT_ROOT)
set design $::env(DESIGN)
source $root/flow/common/platform.tcl
source $root/flow/$design/config.tcl

# the routed DEF with the kit's and the blocks' abstracts, as sign-off reads it
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
if {[info exists blocks]} {
  foreach name $blocks { read_lef $block_view_dir/$name.lef }
}
read_def $::env(HANDOFF_DEF)

# the kit's rules hold one nominal model
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
