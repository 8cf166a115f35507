# the flow's synthesis script, unchanged, with its stages written as hints for the proof
rename synthesize synthesize_flow
proc synthesize {args} { synthesize_flow -stages $::env(STAGES_DIR) {*}$args }
source $::env(PROJECT_ROOT)/tools/synth.tcl

set liberty [list $cell_lib(slow)]
foreach macro $macros { lappend liberty $sram_dir/lib/${macro}_$macro_corner(slow).lib }

# scan enables held off, scan outputs compared on neither side
set held [expr {[info exists held_inputs] ? $held_inputs : [list $scan_enable_port]}]
set scan_outputs [lsort -unique [lmap chain $scan_chains { regsub {\[.*$} [lindex $chain 1] "" }]]

set arguments [list --top $design]
foreach file $liberty { lappend arguments --lib $file }
foreach port $scan_outputs { lappend arguments --remove-port $port }
set out [open $::env(REFERENCE_ARGS) w]
puts $out $arguments
close $out

set in [open $::env(JOB_TEMPLATE)]
set template [read $in]
close $in
set job [string map [list \
  @TOP@ $design \
  @LIBERTY@ [join [lmap file $liberty { string cat ' $file ' }] {, }] \
  @CLOCKS@ [join [lmap clock $::env(CLOCKS) { string cat ' $clock ' }] {, }] \
  @CONSTANTS@ [join [lmap port $held { string cat "$port: 0" }] {, }] \
  @BUDGET_S@ $::env(BUDGET_S) \
  @THREADS@ $::env(JOB_THREADS)] $template]
set out [open $::env(JOB_FILE) w]
puts -nonewline $out $job
close $out
