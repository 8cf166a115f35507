set root $::env(PROJECT_ROOT)
source $root/flow/common/platform.tcl
source $root/flow/$::env(DESIGN)/config.tcl

# the five strong highlight colours of the gui, named for the boxes drawn over the small picture
set unit_colours {lime yellow cyan magenta red}
set patch_colour white

proc pixel_box {box area width} {
  lassign $area x1 y1 x2 y2
  set scale [expr {double($width) / ($x2 - $x1)}]
  lassign $box bx1 by1 bx2 by2
  set left [expr {($bx1 - $x1) * $scale}]
  set right [expr {($bx2 - $x1) * $scale}]
  set top [expr {($y2 - $by2) * $scale}]
  set bottom [expr {($y2 - $by1) * $scale}]

  # a group only a few pixels across still gets a box that can be seen
  set grow [expr {max(0.0, (12 - ($right - $left)) / 2.0, (12 - ($bottom - $top)) / 2.0) + 3}]
  return [list [expr {round($left - $grow)}] [expr {round($top - $grow)}] [expr {round($right + $grow)}] [expr {round($bottom + $grow)}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# numbered boxes and a legend in ImageMagick's drawing language, in pixels of the small picture
proc write_overlay {file area width groups} {
  global box colour legend
  lassign $area x1 y1 x2 y2
  set height [expr {round(double($width) * ($y2 - $y1) / ($x2 - $x1))}]
  set shown {}
  foreach group $groups {
    lassign $box($group) bx1 by1 bx2 by2
    if {$bx2 < $x1 || $bx1 > $x2 || $by2 < $y1 || $by1 > $y2} continue
    lappend shown $group
  }

  set boxes {}
  foreach group $shown {
    lappend boxes [pixel_box $box($group) $area $width]
  }

  # the legend goes to the first corner that hides no box nor the room for its number
  set line 15
  set legend_width 0
  foreach group $shown {
    set legend_width [expr {max($legend_width, round(6.4 * [string length "0  $legend($group)"]))}]
  }
  set legend_width [expr {$legend_width + 28}]
  set legend_height [expr {[llength $shown] * $line + 8}]
  foreach {corner_x corner_y} [list 2 2 2 [expr {$height - $legend_height - 2}] \
      [expr {$width - $legend_width - 2}] 2 [expr {$width - $legend_width - 2}] [expr {$height - $legend_height - 2}]] {
    set frame [list $corner_x $corner_y [expr {$corner_x + $legend_width}] [expr {$corner_y + $legend_height}]]
    set clear 1
    foreach pixels $boxes {
      lassign $pixels left top right bottom
      if {[overlaps $frame [list [expr {$left - 14}] [expr {$top - 16}] [expr {$right + 14}] [expr {$bottom + 16}]]]} { set clear 0 }
    }
    if {$clear} break
  }

  # each box is numbered at the first free place around it
  set taken [concat $boxes [list $frame]]
  set tags {}
  foreach pixels $boxes {
    lassign $pixels left top right bottom
    set place {}
    foreach {x y} [list $left [expr {$top - 3}] [expr {$right - 7}] [expr {$top - 3}] [expr {$right + 3}] [expr {$top + 11}] \
        [expr {$left - 10}] [expr {$top + 11}] $left [expr {$bottom + 13}] [expr {$right + 3}] [expr {$bottom + 13}]] {
      set tag [list [expr {$x - 1}] [expr {$y - 11}] [expr {$x + 8}] [expr {$y + 1}]]
      if {[lindex $tag 0] < 0 || [lindex $tag 1] < 0 || [lindex $tag 2] > $width || [lindex $tag 3] > $height} continue
      set clear 1
      foreach other $taken {
        if {[overlaps $tag $other]} { set clear 0 }
      }
      if {$clear} {
        set place [list $x $y]
        lappend taken $tag
        break
      }
    }
    if {$place eq ""} { set place [list $left [expr {$top - 3}]] }
    lappend tags $place
  }

  set channel [open $file w]
  puts $channel "viewbox 0 0 $width $height"
  set number 0
  foreach group $shown pixels $boxes place $tags {
    incr number
    lassign $pixels left top right bottom
    puts $channel "stroke-width 2 fill none stroke '$colour($group)' rectangle $left,$top $right,$bottom"
    puts $channel "stroke none fill '$colour($group)' text [join $place ,] '$number'"
  }
  puts $channel "stroke none fill '#000000d0' rectangle [join [lrange $frame 0 1] ,] [join [lrange $frame 2 3] ,]"
  set y [expr {$corner_y + 3}]
  set number 0
  foreach group $shown {
    incr number
    puts $channel "fill '$colour($group)' rectangle [expr {$corner_x + 5}],[expr {$y + 2}] [expr {$corner_x + 15}],[expr {$y + 12}]"
    puts $channel "fill white text [expr {$corner_x + 21}],[expr {$y + 11}] '$number  $legend($group)'"
    incr y $line
  }
  close $channel
  return $shown
}

# the gui waits for input after an error, so every error ends the session
if {[catch {
  set zoom [expr {[info exists ::env(PICTURE_ZOOM)] ? $::env(PICTURE_ZOOM) : ""}]
  set pictures [list $::env(PICTURE) [file rootname $::env(PICTURE)]_zoom.png]
  foreach picture $pictures {
    set stem [file rootname $picture]
    file delete $picture ${stem}_cells.png ${stem}_patch.png $stem.mvg
  }

  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
  if {[info exists blocks]} {
    foreach view $blocks { read_lef $block_view_dir/$view.lef }
  }
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]

  # spare cells by unit, patch cells by function
  set patches {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^spare_(.+)_([0-9]+)_[a-z0-9]+_[0-9]+$} $name -> unit index]} {
      set group $unit
      dict set spare_sets $unit $index 1
    } elseif {[string match u_register_file.revision_select* $name]} {
      set group "REVISION select"
      if {$group ni $patches} { lappend patches $group }
    } elseif {[string match u_register_file.revision_* $name] || [string match u_register_file.u_revision_code.* $name]} {
      set group "REVISION read and ties"
      if {$group ni $patches} { lappend patches $group }
    } else {
      continue
    }
    lappend members($group) $name
    set bbox [$inst getBBox]
    set cell [list [expr {[$bbox xMin] / $dbu}] [expr {[$bbox yMin] / $dbu}] [expr {[$bbox xMax] / $dbu}] [expr {[$bbox yMax] / $dbu}]]
    if {[info exists box($group)]} {
      lassign $box($group) x1 y1 x2 y2
      lassign $cell cx1 cy1 cx2 cy2
      set box($group) [list [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}] [expr {max($x2, $cx2)}] [expr {max($y2, $cy2)}]]
    } else {
      set box($group) $cell
    }
  }
  if {![info exists spare_sets]} { error "no spare cells in $::env(PICTURE_DEF)" }
  set units [lsort [dict keys $spare_sets]]
  if {[llength $units] > [llength $unit_colours]} { error "more units than colours: $units" }
  set patches [lsort $patches]
  set groups [concat $units $patches]

  foreach group $units colour_name [lrange $unit_colours 0 [llength $units]-1] {
    set colour($group) $colour_name
    set sets [dict size [dict get $spare_sets $group]]
    set legend($group) "$group: $sets [expr {$sets == 1 ? "group" : "groups"}], [llength $members($group)] cells"
  }
  foreach group $patches {
    set colour($group) $patch_colour
    set legend($group) "$group: [llength $members($group)] cells"
  }
  foreach group $groups {
    puts "picture: $legend($group), box $box($group) um"
  }

  set die [$block getDieArea]
  set die_area [list 0.0 0.0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  set width $::env(PICTURE_WIDTH)
  set raw_width [expr {3 * $width}]
  set views [list $::env(PICTURE) $die_area]
  if {$zoom ne ""} { lappend views [lindex $pictures 1] $zoom }

  # three layers a view: the cells without their wires, the spare cells alone and the patch cells alone,
  # which the small picture dims, brightens and whitens in turn
  set first 1
  foreach {picture area} $views {
    set stem [file rootname $picture]
    gui::clear_highlights -1
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true

    # the first image of a session comes out empty, so it is drawn twice
    if {$first} { save_image -area $area -width $raw_width $picture }
    set first 0
    save_image -area $area -width $raw_width $picture

    gui::set_display_controls "Instances/*" visible false
    foreach group $units highlight [lrange {0 1 2 3 4} 0 [llength $units]-1] {
      foreach name $members($group) { gui::highlight_inst $name $highlight }
    }
    save_image -area $area -width $raw_width ${stem}_cells.png

    gui::clear_highlights -1
    foreach group $patches {
      foreach name $members($group) { gui::highlight_inst $name 1 }
    }
    save_image -area $area -width $raw_width ${stem}_patch.png

    foreach file [list $picture ${stem}_cells.png ${stem}_patch.png] {
      if {![file exists $file]} { error "no picture written to $file" }
    }
    set shown [write_overlay $stem.mvg $area $width $groups]
    puts "picture: $picture, area $area um, groups shown: [join $shown {, }]"
  }
} message]} {
  puts stderr "picture: $message"
  exit 1
}
exit
