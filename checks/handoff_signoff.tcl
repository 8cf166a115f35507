package require json

set report [lindex $argv 0]
set same {}
set spefs {}
set section ""
foreach word [lrange $argv 1 end] {
  if {$word in {--same --spef}} { set section $word; continue }
  switch -- $section {
    --same { lappend same $word }
    --spef { lappend spefs $word }
    default { set same {} ; break }
  }
}
if {$report eq "" || ![llength $same] || [llength $same] % 2 || ![llength $spefs]} {
  puts "usage: tclsh handoff_signoff.tcl REPORT --same PATH COPY ... --spef SPEF ..."
  exit 2
}
set failed 0

proc result {item ok detail} {
  global failed
  if {!$ok} { incr failed }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
}

proc digest {path} { lindex [exec sha256sum $path] 0 }

# capacitance of every net, the sum that sign-off reports as wire capacitance
proc wire_capacitance {path} {
  set file [open $path]
  set total 0.0
  set unit ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale name]} { set unit [expr {$scale * [dict get {PF 1.0 FF 0.001} [string toupper $name]]}] }
    if {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> value]} { set total [expr {$total + $value}] }
  }
  close $file
  if {$unit eq ""} { error "$path has no *C_UNIT line" }
  expr {$total * $unit}
}

if {[catch {
  if {![file exists $report]} { error "no sign-off report $report: run sign-off on this layout first" }
  set file [open $report]
  set run [json::json2dict [read $file]]
  close $file

  set verdict [dict get $run verdict]
  result signoff:verdict [expr {$verdict eq "PASS"}] "$report says $verdict"

  # the views come from the files that sign-off read
  set inputs [dict get $run inputs]
  foreach {path copy} $same {
    set item [file tail $path]
    if {![dict exists $inputs $path]} {
      result signoff:$item 0 "sign-off read no $path"
    } else {
      set equal [expr {[dict get $inputs $path] eq [digest $copy]}]
      result signoff:$item $equal "[file tail $copy] [expr {$equal ? "equals" : "differs from"}] $path as sign-off read it"
    }
  }

  # every extraction corner of sign-off, each within 0.1% of its wire capacitance
  set figures [dict get $run checks parasitics figures]
  set corners {}
  dict for {name figure} $figures {
    if {[regexp {^wire_capacitance_(.+)_pf$} $name -> corner]} { dict set corners $corner [dict get $figure value] }
  }
  if {![dict size $corners]} { error "$report holds no wire capacitance figures" }
  set matched {}
  foreach spef $spefs {
    set mine [wire_capacitance $spef]
    set corner [lindex [regexp -inline {_([a-z]+)\.spef$} $spef] 1]
    set theirs [dict filter $corners key ${corner}_*]
    if {[dict size $theirs] != 1} {
      result signoff:parasitics:$corner 0 "sign-off has [dict size $theirs] corners named ${corner}_*"
      continue
    }
    lassign $theirs name value
    lappend matched $name
    set off [expr {abs($mine - $value) / $value * 100}]
    result signoff:parasitics:$corner [expr {$off <= 0.1}] \
      "[format %.3f $mine] pF of wire, sign-off's $name [format %.3f $value] pF ([format %.3f $off]% apart)"
  }
  foreach name [lsort [dict keys $corners]] {
    if {$name ni $matched} { result signoff:parasitics:$name 0 "sign-off's corner $name has no SPEF here" }
  }
} message]} {
  result run 0 $message
}
puts "CHECK DONE $failed failed"
exit [expr {$failed > 0}]
