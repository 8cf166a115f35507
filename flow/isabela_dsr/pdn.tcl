source $::env(PROJECT_ROOT)/flow/common/open.tcl
read_db $build/scan.odb
source $root/flow/common/timing.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# topmetal1 pairs over the spine at the lane stripes' pitch, one pair centred in each channel
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set lane_east_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} { lappend lane_east_edge [expr {[[$inst getBBox] xMax] / double($dbu)}] }
}
set channel_centre [expr {[tcl::mathfunc::min {*}$lane_east_edge] + $lane_channel / 2}]
set pair_width [expr {2 * $spine_stripe_width + $spine_stripe_spacing}]
set spine_stripe_offset [expr {fmod($channel_centre - $core_x - $pair_width / 2, $spine_stripe_pitch)}]

# rails, the spine's topmetal1 and topmetal2 across the die as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $spine_stripe_width -spacing $spine_stripe_spacing \
  -pitch $spine_stripe_pitch -offset $spine_stripe_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $die_stripe_width -pitch $die_stripe_pitch \
  -offset $die_stripe_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lanes join from their topmetal1 supply pins
define_pdn_grid -name lanes -macro -cells $blocks -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# metal5 across the fifos' upright metal4 supply pins
define_pdn_grid -name fifos -macro -cells $macros -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid fifos -layer Metal5 -width $fifo_stripe_width -pitch $fifo_stripe_pitch -offset $fifo_stripe_offset
add_pdn_connect -grid fifos -layers {Metal4 Metal5}
add_pdn_connect -grid fifos -layers {Metal5 TopMetal1}

pdngen

# The lanes' topmetal2 fill lies between the bands of the stripes. It is kept from the router by
# obstructions of the top, not of the lane's abstract, because the grid builder would otherwise cut
# every stripe over the lanes.
source $root/flow/dsr_lane/fill.tcl
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set half [expr {$stripe_width / 2.0 + $stripe_clearance - $stripe_obstruction_overlap}]
set obstructions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} continue
  set box [$inst getBBox]
  set height [expr {[$box dy] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set mirrored [expr {[$inst getOrient] in {MX R180}}]
  set centre $stripe_first
  while {$centre + $half > 0} { set centre [expr {$centre - $stripe_pitch}] }
  set low 0.0
  while {$low < $height} {
    set high [expr {min($height, $centre - $half)}]
    if {$high > $low} {
      if {$mirrored} {
        set y1 [expr {$bottom + $height - $high}]
        set y2 [expr {$bottom + $height - $low}]
      } else {
        set y1 [expr {$bottom + $low}]
        set y2 [expr {$bottom + $high}]
      }
      odb::dbObstruction_create $block $topmetal2 [$box xMin] [expr {round($y1 * $dbu)}] [$box xMax] [expr {round($y2 * $dbu)}]
      incr obstructions
    }
    set low [expr {max($low, $centre + $half)}]
    set centre [expr {$centre + $stripe_pitch}]
  }
}
puts "lane fill obstructions on topmetal2: $obstructions"

write_db $build/pdn.odb
write_def $build/pdn.def
