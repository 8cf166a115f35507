if {[llength $argv] < 5 || [llength $argv] % 4 != 1} {
  puts "usage: tclsh handoff_compare.tcl TOLERANCE_PS MODE CORNER FLAT MODEL ..."
  exit 2
}
set tolerance [lindex $argv 0]
set failed 0

proc result {item ok detail} {
  global failed
  if {!$ok} { incr failed }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
}

proc paths {path} {
  set found {}
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    if {[catch {llength $line} count] || $count != 4 || [lindex $line 1] ni {max min} || [lindex $line 3] ni {check exception none}} {
      error "$path: unread line: $line"
    }
    dict set found [lrange $line 0 1] [lrange $line 2 3]
  }
  close $file
  if {![dict size $found]} { error "$path: no port" }
  return $found
}

if {[catch {
  puts [format "%-6s %-6s %6s %10s %10s %10s %10s  %s" mode corner paths "setup ps" "hold ps" "mean ps" "limit ps" "worst path"]
  set bounded {}
  foreach {mode corner flat model} [lrange $argv 1 end] {
    set reference [paths $flat]
    set modelled [paths $model]
    set worst [dict create max 0.0 min 0.0]
    set sum 0.0
    set count 0
    set largest 0.0
    set where ""
    set odd {}
    dict for {key values} $reference {
      lassign $values slack kind
      if {![dict exists $modelled $key]} {
        lappend odd "$key missing from the model"
        continue
      }
      lassign [dict get $modelled $key] other other_kind
      # a reset or crossing bound by set_max_delay has no check in the model, which counts from the clock pin
      if {$kind eq "exception"} {
        dict lappend bounded [list $mode {*}$key] "$corner [format %+.1f [expr {($other - $slack) * 1000}]]"
        continue
      }
      if {$kind eq "none" || $other_kind eq "none"} {
        if {$kind ne $other_kind} { lappend odd "$key timed [expr {$kind eq "none" ? "in the model only" : "in flat timing only"}]" }
        continue
      }
      set difference [expr {($other - $slack) * 1000.0}]
      set delay [lindex $key 1]
      if {abs($difference) > abs([dict get $worst $delay])} { dict set worst $delay $difference }
      if {abs($difference) > $largest} {
        set largest [expr {abs($difference)}]
        set where "[lindex $key 0] [dict get {max setup min hold} $delay]"
      }
      set sum [expr {$sum + abs($difference)}]
      incr count
    }
    puts [format "%-6s %-6s %6d %+10.1f %+10.1f %10.1f %10.1f  %s" $mode $corner $count [dict get $worst max] [dict get $worst min] \
      [expr {$count ? $sum / $count : 0}] $tolerance $where]
    result model:$mode:$corner [expr {$count > 0 && $largest <= $tolerance && ![llength $odd]}] \
      "$count port paths, the model within [format %.1f $largest] ps of flat timing (limit $tolerance ps)[expr {[llength $odd] ? ", [llength $odd] differ in kind, such as [lindex $odd 0]" : ""}]"
  }
  dict for {key differences} $bounded {
    lassign $key mode port delay
    puts "NOTE exception: $port [dict get {max setup min hold} $delay] in $mode is bound by a path exception in flat timing, not judged; model minus flat, ps: [join $differences {, }]"
  }
} message]} {
  result run 0 $message
}
puts "CHECK DONE $failed failed"
exit [expr {$failed > 0}]
