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
write_timing_model -corner $corner -library_name $model $work/$model.lib

# The model keeps the cells' own limits at its pins, so the transition bound of the constraints is listed here for
# each port as timing resolves it, and written into the model afterwards. Ports with no bound are left out.
set clocks [clock_ports]
set scale [sta::unit_scale time]
set bounds [open $work/${model}_bounds.txt w]
set bound 0
set free {}
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  if {$port in $clocks} continue
  set net [get_nets -quiet $port]
  if {$net eq ""} { error "no net named after port $port" }
  with_output_to_variable text [list report_check_types -max_slew -verbose -digits 6 -max_count 100000 -net $net]
  set limit ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^Pin (\S+) [\^v]$} $line -> pin]} continue
    if {$pin eq $port && [regexp {^max slew\s+(\S+)$} $line -> value]} {
      if {![string is double -strict $value]} { error "unread limit of $port: $line" }
      if {$limit eq "" || $value < $limit} { set limit $value }
    }
  }
  if {$limit eq ""} {
    lappend free $port
  } else {
    puts $bounds [list $port [format %.6e [expr {$limit * $scale}]]]
    incr bound
  }
}
close $bounds
if {!$bound} { error "the constraints bound the transition of no data port" }
puts "transition bound on $bound data ports, none on [expr {[llength $free] ? [join $free {, }] : "no other"}]"
