set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "$::env(HANDOFF_DB) holds [$block getName], not $design" }

write_abstract_lef -bloat_occupied_layers $out/$design.lef

# supply pins the writer left out are added from the database's supply ports
set lef [open $out/$design.lef]
set text [read $lef]
close $lef
set dbu [$block getDefUnits]
set missing {}
foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    if {[regexp "\n  PIN [string map {[ \\[ ] \\]} $name]\n" $text]} continue
    set pin "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
    set layer ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} {
          set layer [[$box getTechLayer] getName]
          append pin "      LAYER $layer ;\n"
        }
        append pin [format "        RECT  %g %g %g %g ;\n" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]]
      }
    }
    append pin "    END\n  END $name\n"
    lappend missing $name $pin
  }
}
if {[llength $missing]} {
  set at [string first "\n  OBS\n" $text]
  if {$at < 0} { set at [string first "\nEND $design\n" $text] }
  if {$at < 0} { error "$out/$design.lef has no OBS or END $design line" }
  set pins [join [dict values $missing] ""]
  set text "[string range $text 0 $at]$pins[string range $text $at+1 end]"
  set lef [open $out/$design.lef w]
  puts -nonewline $lef $text
  close $lef
  puts "added supply pins to the abstract: [join [dict keys $missing] {, }]"
}
