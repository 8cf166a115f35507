# a timing model's name, which keeps no mode for func
proc model_name {design mode corner} {
  expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}
}

# cells, memories and hardened blocks at one corner, the blocks by their models of the mode
proc read_corner_libraries {corner {extra_macros {}} {mode func}} {
  global cell_lib sram_dir macro_corner macros blocks block_view_dir
  read_liberty $cell_lib($corner)
  foreach macro [concat $macros $extra_macros] {
    read_liberty $sram_dir/lib/${macro}_$macro_corner($corner).lib
  }
  if {[info exists blocks]} {
    foreach name $blocks { read_liberty $block_view_dir/[model_name $name $mode $corner].lib }
  }
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend names [get_full_name $source] }
  }
  return $names
}

# worst hold and setup slack of the paths from each input and to each output, one line a port and clock edge:
# PORT CLOCK EDGE RISE_HOLD RISE_SETUP FALL_HOLD FALL_SETUP
proc write_port_slacks {path} {
  set clocks [clock_ports]
  set file [open $path w]
  foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port in $clocks} continue
    with_output_to_variable text [list report_slack -digits 6 [get_ports $port]]
    foreach line [split $text \n] {
      if {[string trim $line] eq ""} continue
      # paths of no clock, such as those under set_max_delay from a reset, have no clock in front
      if {![regexp {^(?:\((\S+) ([v^])\) )?r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge rise_hold rise_setup fall_hold fall_setup]} {
        error "unread slack line for $port: $line"
      }
      if {$clock eq ""} { set clock - }
      set edge [dict get {^ rise v fall "" -} $edge]
      puts $file [list $port $clock $edge $rise_hold $rise_setup $fall_hold $fall_setup]
    }
  }
  close $file
}
