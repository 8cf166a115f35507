set root $::env(PROJECT_ROOT)
set design $::env(READBACK_DESIGN)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set views $::env(READBACK_VIEWS)
set netlist $::env(READBACK_NETLIST)
set spef [expr {[info exists ::env(READBACK_SPEF)] ? $::env(READBACK_SPEF) : ""}]
set sdc [expr {[info exists ::env(READBACK_SDC)] ? $::env(READBACK_SDC) : ""}]
set record [expr {[info exists ::env(READBACK_PORTS)] ? $::env(READBACK_PORTS) : ""}]
set router [expr {[info commands read_lef] ne ""}]
set tool [expr {$router ? "router" : "timer"}]
set passed 0
set failed 0

proc result {item ok detail} {
  global passed failed tool corner
  if {$ok} { incr passed } else { incr failed }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $tool:$corner:$item: $detail"
}

# a command's output, its warnings included, and whether it stopped
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} error]
  set text [sta::redirect_string_end]
  list $status $error $text
}

proc complaints {text} {
  lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}
}

# every file read without a warning
proc load {item script} {
  lassign [capture $script] status error text
  set found [complaints $text]
  if {$status} {
    result $item 0 "stopped: $error"
  } elseif {[llength $found]} {
    result $item 0 "[llength $found] [expr {[llength $found] == 1 ? "warning" : "warnings"}], first: [string trim [lindex $found 0]]"
  } else {
    result $item 1 "read without a warning"
  }
  expr {!$status}
}

source $root/flow/common/platform.tcl
source $root/flow/$design/config.tcl
source $root/flow/handoff/timing.tcl
set libraries [list $cell_lib($corner)]
set abstracts {}
foreach macro $macros {
  lappend libraries $sram_dir/lib/${macro}_$macro_corner($corner).lib
  lappend abstracts $sram_dir/lef/$macro.lef
}
if {[info exists blocks]} {
  foreach name $blocks {
    lappend libraries $block_view_dir/[model_name $name $mode $corner].lib
    lappend abstracts $block_view_dir/$name.lef
  }
}

if {[catch {
  # the level's own views alone, as the next level reads them
  if {$netlist eq ""} {
    if {$router} {
      load lef:tech { read_lef $tech_lef }
      load lef:$design.lef [list read_lef $views/$design.lef]
      set master [[ord::get_db] findMaster $design]
      if {$master eq "NULL"} {
        result lef:macro 0 "$design.lef holds no macro $design"
      } else {
        set supplies {}
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} && [llength [$mterm getMPins]]} { dict lappend supplies [$mterm getSigType] [$mterm getName] }
        }
        set signals [llength [lsearch -all -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {^(POWER|GROUND)$}]]
        set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
        result lef:supply [expr {[dict exists $supplies POWER] && [dict exists $supplies GROUND]}] \
          "power [expr {[dict exists $supplies POWER] ? [dict get $supplies POWER] : "none"}], ground [expr {[dict exists $supplies GROUND] ? [dict get $supplies GROUND] : "none"}], $signals signal pins"
        result lef:obstructions [expr {[llength $obstructions] > 0}] "on [expr {[llength $obstructions] ? [join $obstructions {, }] : "no layer"}]"
      }
    } else {
      set model [model_name $design $mode $corner]
      load liberty:$model.lib [list read_liberty $views/$model.lib]
      set cell [get_lib_cells -quiet */$design]
      result liberty:cell [expr {[llength $cell] == 1}] "[llength $cell] cells named $design"
    }
  } else {
    if {$router} {
      load lef:tech { read_lef $tech_lef }
      load lef:cells { read_lef $cell_lef }
      foreach file $abstracts { load lef:[file tail $file] [list read_lef $file] }
    }
    foreach file $libraries {
      load liberty:[file tail $file] [list read_liberty $file]
    }

    # netlist against the views
    if {![load netlist:[file tail $netlist] [list read_verilog $netlist]]} { error "netlist not read" }
    if {![load link:[file tail $netlist] [list link_design $design]]} { error "netlist not linked" }
    set instances [llength [get_cells *]]
    result link:cells [expr {$instances > 0}] "$instances instances"
  }

  # every driver with a load annotated; one that drives nothing has no net in the SPEF
  if {$spef ne ""} {
    if {[load spef:[file tail $spef] [list read_spef $spef]]} {
      lassign [capture { report_parasitic_annotation -report_unannotated }] status error text
      set lines [split $text \n]
      if {$status || ![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        result spef:annotation 0 "no annotation report: [string trim "$error [lindex $lines 0]"]"
      } else {
        set bare {}
        set unloaded 0
        foreach line $lines {
          if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
          set known 1
          if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
            # an output left open, such as a spare cell's, has no net
            if {$net eq "NULL"} { set net "" }
          } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
          } else {
            set known 0
          }
          if {!$known || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
            lappend bare $name
          } else {
            incr unloaded
          }
        }
        result spef:annotation [expr {![llength $bare]}] \
          "[llength $bare] loaded drivers unannotated or in part[expr {[llength $bare] ? ", such as [join [lrange $bare 0 2] {, }]" : ""}], $unloaded that drive nothing, of $unannotated and $partial reported"
      }
    }
  }

  # constraints that stand alone: no warning, no name that matches nothing
  if {$sdc ne ""} {
    set source [open $sdc]
    set text [read $source]
    close $source
    if {[regexp -line {^\s*source\y.*$|-reference_pin|at_mean_arrival|mean_clock_arrival} $text found]} {
      result sdc:standalone 0 "[file tail $sdc] still needs the helper: $found"
    } else {
      result sdc:standalone 1 "[file tail $sdc] sources nothing and names no reference pin"
    }
    if {[load sdc:[file tail $sdc] [list read_sdc $sdc]]} {
      result sdc:clocks [expr {[llength [all_clocks]] > 0}] "[llength [all_clocks]] clocks"
    }
  }

  # the plain numbers time every port as the project's constraints did
  if {$record ne ""} {
    set now [file rootname $record].readback
    write_port_slacks $now
    set expected [split [string trim [read [set file [open $record]]]] \n]
    close $file
    set actual [split [string trim [read [set file [open $now]]]] \n]
    close $file
    set worst 0.0
    set where ""
    set mismatched 0
    if {[llength $expected] != [llength $actual] || ![llength $expected]} {
      result sdc:ports 0 "[llength $actual] port slacks, [llength $expected] in $record"
    } else {
      foreach want $expected have $actual {
        if {[lrange $want 0 2] ne [lrange $have 0 2]} {
          incr mismatched
          set where "[lrange $have 0 2] in place of [lrange $want 0 2]"
          continue
        }
        foreach a [lrange $want 3 end] b [lrange $have 3 end] {
          if {$a eq $b} continue
          if {![string is double -strict $a] || ![string is double -strict $b]} {
            incr mismatched
            set where "[lindex $have 0] $a against $b"
          } elseif {abs($a - $b) > $worst && abs($a - $b) >= 0.00005} {
            set worst [expr {abs($a - $b)}]
            set where [lindex $have 0]
          }
        }
      }
      set ok [expr {!$mismatched && $worst <= 0.0005}]
      result sdc:ports $ok "[llength $actual] port slacks within [format %.1f [expr {$worst * 1000}]] ps of the project's constraints[expr {$where ne "" ? ", at $where" : ""}][expr {$mismatched ? ", $mismatched differ in kind" : ""}]"
    }

    # The constraints bound the transition on the data paths of each clock and at named ports. A port takes the
    # bound of every clock that times it, unless it is a clock or held constant, and the model must carry the tightest.
    if {$sdc eq ""} { error "the transition bound needs the constraints" }
    set source [open $sdc]
    set lines [split [read $source] \n]
    close $source
    set clock_bound {}
    set port_bound {}
    set timed {}
    set constant {}
    set unread {}
    foreach line $lines {
      if {[regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
        dict lappend timed $port $clock
      } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $line -> port]} {
        lappend constant $port
      } elseif {[regexp {^set_max_transition -data_path (\S+) \[get_clocks \{(\S+)\}\]$} $line -> value clock]} {
        dict lappend clock_bound $clock $value
      } elseif {[regexp {^set_max_transition (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
        dict lappend port_bound $port $value
      } elseif {[regexp {^set_max_transition\y|^set_case_analysis\y|^set_(input|output)_delay\y} $line]} {
        lappend unread $line
      }
    }
    set clocks [clock_ports]
    set expected {}
    dict for {port names} $timed {
      if {$port in $constant || $port in $clocks} continue
      foreach clock [lsort -unique $names] {
        if {[dict exists $clock_bound $clock]} { dict lappend expected $port {*}[dict get $clock_bound $clock] }
      }
    }
    dict for {port values} $port_bound {
      if {$port ni $constant && $port ni $clocks} { dict lappend expected $port {*}$values }
    }
    set free {}
    foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
      if {![dict exists $expected $port]} { lappend free $port }
    }

    # the model as a chip reads it, one instance with a net on each pin
    set model [model_name $design $mode $corner]
    lassign [capture [list read_liberty $views/$model.lib]] status error text
    if {$status || [llength [complaints $text]]} { error "$model.lib not read: [string trim "$error [lindex [complaints $text] 0]"]" }
    set cell [get_lib_cells -quiet $model/$design]
    if {[llength $cell] != 1} { error "$model.lib holds no cell $design" }
    lassign [capture {
      make_instance readback_model $cell
      set count 0
      foreach pin [get_pins readback_model/*] {
        make_net readback_net$count
        connect_pin readback_net$count $pin
        incr count
      }
    }] status error text
    if {$status || [llength [complaints $text]]} { error "no instance of $model: [string trim "$error [lindex [complaints $text] 0]"]" }
    set carried {}
    for {set index 0} {$index < $count} {incr index} {
      with_output_to_variable text [list report_check_types -max_slew -verbose -digits 6 -max_count 100000 -net [get_nets readback_net$index]]
      set pin ""
      foreach line [split $text \n] {
        if {[regexp {^Pin readback_model/(\S+) [\^v]$} $line -> pin]} continue
        if {$pin ne "" && [regexp {^max slew\s+(\S+)$} $line -> value]} {
          if {![string is double -strict $value]} { error "unread limit at $pin: $line" }
          if {![dict exists $carried $pin] || $value < [dict get $carried $pin]} { dict set carried $pin $value }
        }
      }
    }

    set loose {}
    dict for {port values} $expected {
      set bound [tcl::mathfunc::min {*}$values]
      if {![dict exists $carried $port]} {
        lappend loose "$port none"
      } elseif {[dict get $carried $port] > $bound + 1e-6} {
        lappend loose "$port [dict get $carried $port]"
      }
    }
    set values [lsort -unique -real [lmap values [dict values $expected] { tcl::mathfunc::min {*}$values }]]
    if {[llength $unread] || ![dict size $expected]} {
      result model:transition 0 "[expr {[llength $unread] ? "unread constraint: [lindex $unread 0]" : "the constraints bound no port"}]"
    } else {
      result model:transition [expr {![llength $loose]}] "[expr {[dict size $expected] - [llength $loose]}] of [dict size $expected] bound ports carry\
        max_transition within [join $values {, }] in $model.lib[expr {[llength $loose] ? ", not [join [lrange $loose 0 2] {, }]" : ""}]; no bound on [join $free {, }]"
    }
  }
} message]} {
  result run 0 $message
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
