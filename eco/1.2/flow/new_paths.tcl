set root $::env(PROJECT_ROOT)
set build $::env(BUILD_DIR)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set slew_bound $::env(PATHS_SLEW_BOUND)
source $root/flow/common/platform.tcl
source $root/flow/$::env(DESIGN)/config.tcl
set failed 0

proc result {item ok detail} {
  global failed
  if {!$ok} { incr failed }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
}

# the worst paths of a group, one an endpoint, setup and hold
proc report_group {label count args} {
  global mode corner
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      result "$label $check $mode $corner" 0 "no path"
      continue
    }
    foreach path $paths {
      set slack [get_property $path slack]
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      result "$label $check $mode $corner" [expr {$slack >= 0}] "[format %.3f $slack] ns, $from -> $to"
    }
  }
}

if {[catch {
  # One corner a session, as every timing view of the lane is read on its own.
  set corners [list $corner]
  source $root/flow/common/liberty.tcl
  read_db $build/final.odb
  set ::clock_tree_built 1
  read_sdc $root/constraints/$design/$mode.sdc
  source $root/flow/common/rc.tcl
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
  set block [ord::get_db_block]

  # the patch's cells, from its two new nets
  set first_or_close_n [get_nets u_pixel_distribution.first_or_close_n]
  set first_or_close [get_nets u_pixel_distribution.first_or_close]
  set nor [get_cells -of_objects [get_pins -of_objects $first_or_close_n -filter "direction == output"]]
  set inv [get_cells -of_objects [get_pins -of_objects $first_or_close -filter "direction == output"]]
  set sinks [get_cells -of_objects [get_pins -of_objects $first_or_close -filter "direction == input"]]
  puts "NOTE patch: [get_full_name $nor] and [get_full_name $inv] to [join [lmap cell $sinks { get_full_name $cell }] {, }]"

  # the credit flops, through the term that blocks a release
  set blocking [get_cells -of_objects [get_pins -of_objects [get_nets u_pixel_distribution.close_held] -filter "direction == input"] -filter "ref_name == sg13g2_a21o_1"]
  if {[llength $blocking] != 1} { error "close_held has [llength $blocking] loads on an sg13g2_a21o_1, not one" }
  set credit [get_fanin -to [get_pins -of_objects $blocking -filter "direction == input"] -startpoints_only -flat]
  set credit [lsearch -all -inline -glob [lmap pin $credit { get_full_name $pin }] {u_pixel_distribution.credit*}]
  if {[llength $credit] != 4} { error "[llength $credit] credit flops reach [get_full_name $blocking], not four" }
  set credit [get_pins $credit]

  set state [get_cells {u_pixel_distribution.hold_state* u_pixel_distribution.close_held* u_pixel_distribution.cam_ready*}]
  set held [get_pins -of_objects [get_cells {u_pixel_distribution.first_forward* u_pixel_distribution.close_held*}] -filter "direction == output"]

  report_group credit 10 -from $credit -through [get_pins -of_objects $blocking -filter "direction == output"] -to $state
  report_group patch 5 -from $held -through [get_pins -of_objects $inv -filter "direction == output"]

  # camera port budgets of the constraints
  foreach port {cam_valid cam_first cam_data[*]} {
    report_group $port 1 -from [get_ports $port]
  }
  report_group cam_ready 1 -to [get_ports cam_ready]

  # the changed nets: routed length, load and slew, with the data edge bound at the slow corner
  set nets [split [string trim [read [open $::env(PATHS_NETS)]]] \n]
  foreach name $nets {
    set net [get_nets -quiet $name]
    set db_net [$block findNet $name]
    if {$net eq "" || $db_net eq "NULL"} {
      result "net $name" 0 "not in the design"
      continue
    }
    if {[$db_net getWire] eq "NULL"} {
      result "net $name" 0 "no wire"
      continue
    }
    set length [expr {[[$db_net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
    set load [expr {[$net capacitance [sta::find_corner $corner] max] * 1e15}]
    set slew [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net] { get_property $pin slew_max }]]
    set detail "[format %.2f $length] um, [format %.2f $load] fF, slew [format %.3f $slew] ns"
    result "net $name $mode $corner" [expr {$corner ne "slow" || $slew <= $slew_bound}] $detail
  }
} message]} {
  puts "FAIL run: $message"
  exit 1
}

puts "CHECK DONE $failed failed"
exit [expr {$failed > 0}]
