set root $::env(PROJECT_ROOT)
set design $::env(DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
source $root/flow/common/platform.tcl
source $root/flow/$design/config.tcl
source $root/flow/handoff/timing.tcl

# one corner a session, since with several the fast model takes the slow clock-to-output
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach macro $macros {
  read_liberty -corner $corner $sram_dir/lib/${macro}_$macro_corner($corner).lib
}
if {[info exists blocks]} {
  foreach name $blocks { read_liberty -corner $corner $block_view_dir/[model_name $name $mode $corner].lib }
}
read_db $::env(HANDOFF_DB)

# the constraints less their port drivers, which would count a driver into every arc
set ::clock_tree_built 1
set source [open $root/constraints/$design/$mode.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}]
if {[llength $kept] == [llength $lines]} { error "no set_driving_cell in constraints/$design/$mode.sdc" }
set model_sdc $work/${design}_model_${mode}_$corner.sdc
set copy [open $model_sdc w]
puts $copy [join $kept \n]
close $copy
read_sdc $model_sdc
set_propagated_clock [all_clocks]

read_spef $out/${design}_$corner.spef
set model [model_name $design $mode $corner]
write_timing_model -corner $corner -library_name $model $out/$model.lib
