set root $::env(PROJECT_ROOT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
source $root/flow/common/platform.tcl
source $root/flow/isabela_dsr/config.tcl
set failed 0

proc result {item ok detail} {
  global failed
  if {!$ok} { incr failed }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
}

proc ns {value} { format %.3f [sta::time_sta_ui $value] }

# a folder holds one SPEF a corner, named after the corner's cell library, and a file serves every corner
proc parasitics {path} {
  global cell_lib corner
  if {![file isdirectory $path]} { return $path }
  regsub {^.*_stdcell_(.*)\.lib$} [file tail $cell_lib($corner)] {\1} name
  return $path/$name.spef
}

if {[catch {
  read_liberty $cell_lib($corner)
  foreach macro [concat $macros $lane_macros] {
    read_liberty $sram_dir/lib/${macro}_$macro_corner($corner).lib
  }
  read_verilog $::env(FLAT_LANE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design $design

  # the top's extraction, then each lane's under its instance
  set lanes [lsort [lmap cell [get_cells -filter "ref_name == [lindex $blocks 0]" *] { get_full_name $cell }]]
  if {[llength $lanes] != 4} { error "the top holds [llength $lanes] lanes, not four" }
  set top_spef [parasitics $::env(FLAT_TOP_PARASITICS)]
  set lane_spef [parasitics $::env(FLAT_LANE_PARASITICS)]
  read_spef $top_spef
  foreach lane $lanes { read_spef -path $lane $lane_spef }
  puts "NOTE parasitics: $top_spef for the top, $lane_spef for [join $lanes {, }]"

  # a driver without parasitics passes only where nothing loads it
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  set unloaded 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    } else {
      incr unloaded
    }
  }
  result parasitics [expr {[llength $bare] == 0}] \
    "[llength $bare] loaded drivers without parasitics[expr {[llength $bare] ? ", such as [lrange $bare 0 2]" : ""}], $unloaded unloaded"

  # the top's constraints, with port budgets from the mean arrival over every register of the chip
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "NOTE budgets: [lindex [split $key ,] 0] from [lindex [split $key ,] 1]"
  }

  # whole design
  set figures {}
  foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    if {$worst eq ""} {
      result "$check $mode $corner" 0 "no constrained path"
      lappend figures {*}[expr {$check eq "setup" ? {- -} : "-"}]
      continue
    }
    # path ends last only until the next search
    set slack [get_property $worst slack]
    set where [get_full_name [get_property $worst endpoint]]
    set failing 0
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      if {[get_property $end slack] < 0} { incr failing }
    }
    set text "worst [format %.3f $slack] ns"
    if {$check eq "setup"} {
      set tns [ns [sta::total_negative_slack_cmd max]]
      append text ", TNS $tns ns"
      lappend figures [format %.3f $slack] $tns
    } else {
      lappend figures [format %.3f $slack]
    }
    append text ", $failing endpoints below 0, at $where"
    result "$check $mode $corner" [expr {$slack >= 0}] $text
  }
  puts "RESULT $mode $corner [join $figures]"

  # worst paths through a lane's pins, three of each path group
  set lane_pins [get_pins -of_objects [get_cells $lanes]]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through $lane_pins -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { result "crossing $check $mode $corner" 0 "no path through a lane pin" }
    foreach end $ends {
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      puts "CROSS $check $mode $corner [format %.3f [get_property $end slack]] $from -> $to"
    }
  }
} message]} {
  puts "FAIL run: $message"
  exit 1
}

puts "CHECK DONE $failed failed"
exit [expr {$failed > 0}]
