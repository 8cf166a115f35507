set root $::env(PROJECT_ROOT)
set side $::env(PORTS_SIDE)
set mode $::env(PORTS_MODE)
set corner $::env(PORTS_CORNER)
set views $::env(PORTS_VIEWS)
source $root/flow/common/platform.tcl
source $root/flow/isabela_dsr/config.tcl
source $root/flow/handoff/timing.tcl

if {[catch {
  if {$side eq "flat"} {
    # both levels flat, each lane's extraction under its instance
    set blocks {}
    read_corner_libraries $corner $lane_macros
    read_verilog $views/dsr_lane/dsr_lane.v
    read_verilog $views/$design/$design.v
    link_design $design
    set lanes [lsort [lmap cell [get_cells -filter "ref_name == dsr_lane" *] { get_full_name $cell }]]
    if {[llength $lanes] != 4} { error "the top holds [llength $lanes] lanes, not four" }
    read_spef $::env(PORTS_TOP_SPEF)
    foreach lane $lanes { read_spef -path $lane $::env(PORTS_LANE_SPEF) }
    puts "NOTE parasitics: $::env(PORTS_TOP_SPEF) for the top, $::env(PORTS_LANE_SPEF) for [join $lanes {, }]"
  } else {
    # the top's own model in a shell with the same ports
    read_liberty $cell_lib($corner)
    read_liberty $views/$design/[model_name $design $mode $corner].lib
    set source [open $views/$design/$design.v]
    set header {}
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*(input|output|inout)\s} $line]} { lappend header [string trim $line] }
      if {[regexp {^\s*(wire|endmodule)\y} $line] || [regexp {^\s*\S+\s+\S+\s*\(} $line] && [llength $header]} break
    }
    close $source
    set names [lmap line $header { string trimright [lindex $line end] ";" }]
    if {![llength $names]} { error "no port declarations in $views/$design/$design.v" }
    set shell_file $::env(PORTS_WORK)/${design}_shell.v
    set shell [open $shell_file w]
    puts $shell "module ${design}_shell ([join $names {, }]);"
    foreach line $header { puts $shell "  $line" }
    puts $shell "  $design u_model ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $shell "endmodule"
    close $shell
    read_verilog $shell_file
    link_design ${design}_shell
  }

  # the hand-off constraints of this mode and corner in both sessions; current_design names the top, which the shell is not
  set sdc $views/$design/${design}_${mode}_$corner.sdc
  set copy [open $::env(PORTS_WORK)/${design}_${mode}_${corner}_$side.sdc w]
  set source [open $sdc]
  puts $copy [regsub -all -line {^current_design .*$} [read $source] ""]
  close $source
  close $copy
  read_sdc $::env(PORTS_WORK)/${design}_${mode}_${corner}_$side.sdc

  # the worst setup and hold path of each port, and whether a path exception bounds it in place of a check:
  # PORT max|min SLACK check|exception|none
  set clocks [clock_ports]
  set file [open $::env(PORTS_OUT) w]
  foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port in $clocks} continue
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set end [lindex [find_timing_paths $direction [get_ports $port] -path_delay $delay] 0]
      if {$end eq ""} {
        puts $file [list $port $delay --- none]
      } else {
        puts $file [list $port $delay [format %.6f [get_property $end slack]] [expr {[$end is_path_delay] ? "exception" : "check"}]]
      }
    }
  }
  close $file
} message]} {
  puts "FAIL ports:$side:$mode:$corner: $message"
  puts "0 passed, 1 failed"
  exit 1
}
puts "PASS ports:$side:$mode:$corner: port slacks in $::env(PORTS_OUT)"
puts "1 passed, 0 failed"
