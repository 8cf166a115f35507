set root $::env(PROJECT_ROOT)
source $root/flow/common/platform.tcl
source $root/flow/dsr_lane/config.tcl
source $root/flow/common/route_config.tcl

# the session runs with the gui, which waits for input after an error, so every error ends it
if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
  read_def $::env(PICTURE_DEF)

  set picture $::env(PICTURE)
  set channel_picture [file rootname $picture]_channel.png
  file delete $picture $channel_picture
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # the channel between the bank columns, from the pin window up through the logic band
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set channel_x1 [$die xMin]
  set channel_x2 [$die xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
      set channel_x1 [expr {max($channel_x1, [$box xMax])}]
    } else {
      set channel_x2 [expr {min($channel_x2, [$box xMin])}]
    }
  }
  set die_area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set channel_area [list [expr {$channel_x1 / double($dbu) - 40}] 0 \
    [expr {$channel_x2 / double($dbu) + 40}] [expr {[$die yMax] / 2.0 / $dbu + 100}]]

  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false

  if {[info exists ::env(PICTURE_CONGESTION)]} {
    # the heat map comes from a global route of OpenROAD's own with the flow's adjustments,
    # and the crowded places of the flow's own route are shown as markers
    set_routing_layers -signal $signal_layers -clock $signal_layers
    foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    global_route -allow_congestion
    set crowded [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(PICTURE_CONGESTION)]
    gui::select_marker_category $crowded
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  }

  # the first image of a session comes out empty, so the channel is drawn twice
  save_image -area $channel_area -width 800 $channel_picture
  save_image -area $channel_area -width 800 $channel_picture
  save_image -area $die_area -width 2000 $picture
  foreach file [list $picture $channel_picture] {
    if {![file exists $file]} { error "no picture written to $file" }
  }
} message]} {
  puts stderr "picture: $message"
  exit 1
}
exit
