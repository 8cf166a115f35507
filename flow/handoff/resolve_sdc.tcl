set root $::env(PROJECT_ROOT)
set design $::env(DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
source $root/flow/common/platform.tcl
source $root/flow/$design/config.tcl
source $root/flow/handoff/timing.tcl

# the routed netlist and its extraction at this corner, hardened blocks by their views of this mode
read_corner_libraries $corner {} $mode
read_verilog $out/$design.v
link_design $design
read_spef $out/${design}_$corner.spef

# the project's constraints, port budgets against the built tree
set ::clock_tree_built 1
read_sdc $root/constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $work/${design}_${mode}_${corner}_written.sdc
write_port_slacks $work/${design}_${mode}_${corner}_ports.txt

# clock edges, for a clock whose rise is not at 0
set source [open $work/${design}_${mode}_${corner}_written.sdc]
set lines [split [read $source] \n]
close $source
set rise {}
foreach line $lines {
  if {[regexp {^create_clock -name (\S+) } $line -> name]} {
    set first 0.0
    regexp {\-waveform \{(\S+) } $line -> first
    dict set rise $name $first
  }
}

# a delay against a reference pin counts from that pin's clock arrival, late for -max and early for -min
proc reference_arrival {pin clock side} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  set pattern "\\($clock \\^\\) r (\\S+):(\\S+) "
  if {![regexp $pattern "$text " -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising arrival of $clock at $pin: [string trim $text]"
  }
  expr {$side eq "-max" ? $late : $early}
}

set resolved {}
set count 0
foreach line $lines {
  if {$line eq "" || [string match "#*" $line]} continue
  if {![string match "*-reference_pin*" $line]} {
    lappend resolved $line
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> command value options pin objects]} {
    error "unread delay line: $line"
  }
  if {[string match "*-clock_fall*" $options]} { error "a falling clock edge against a reference pin is not resolved: $line" }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} { error "no clock in: $line" }
  set sides [regexp -all -inline -- {-min|-max} $options]
  if {![llength $sides]} { set sides {-min -max} }
  regsub -all -- {\s*-(min|max)\y} $options "" options
  if {![dict exists $rise $clock]} { error "$clock is no create_clock, so its edge is unknown: $line" }
  foreach side $sides {
    set latency [expr {[reference_arrival $pin $clock $side] - [dict get $rise $clock]}]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set number [format %.6f [expr {$value + $sign * $latency}]]
    lappend resolved "$command $number $options $side $objects"
    incr count
  }
}
if {![llength $resolved]} { error "write_sdc wrote nothing" }

set sdc [open $out/${design}_${mode}_$corner.sdc w]
puts $sdc "# $design, $mode mode at the $corner corner, port budgets as plain numbers against the routed clock tree"
puts $sdc [join $resolved \n]
close $sdc
puts "resolved $count port delays against their reference pins"
