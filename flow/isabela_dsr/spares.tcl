source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $root/flow/common/route_config.tcl
read_db $::env(SPARES_BASE)
source $root/eco/flow/common/spare_cells.tcl
set reports $build/reports
file mkdir $reports

# only fillers give way to the spare groups
freeze_layout
filler_runs
set removed_fillers {}

# FIFO stacks west and east of the die's centre line, each with its read-ahead stage
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set fifo(west) {}
set fifo(east) {}
for {set lane 0} {$lane < 4} {incr lane} {
  set sram [$block findInst u_voxel_alignment.u_fifo$lane.u_sram]
  if {$sram eq "NULL"} { error "no FIFO macro of lane $lane" }
  set box [$sram getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
  lappend fifo($side) u_voxel_alignment.u_fifo$lane. "u_voxel_alignment.g_lane\\\[$lane\\\]."
  puts "FIFO of lane $lane: $side"
}

# one group at the centre of each place's cells
set places [list \
  camera {u_pixel_distribution.beat_data u_pixel_distribution.beat_valid u_pixel_distribution.beat_first u_pixel_distribution.beat_fresh} \
  fifo_west $fifo(west) \
  fifo_east $fifo(east) \
  registers {u_register_file. u_geometry_setup.} \
  output {u_voxel_alignment.vox_data u_voxel_alignment.vox_valid u_voxel_alignment.vox_last}]
foreach {place prefixes} $places {
  lassign [cells_centre $prefixes] x y count
  puts "$place: $count cells, centre [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  add_spare_group $place 0 $x $y
}

global_connect
check_placement
puts "fillers removed: [llength $removed_fillers]"
set file [open $reports/spares_fillers_removed.txt w]
puts $file [join [lsort $removed_fillers] \n]
close $file

write_db $build/spares.odb
write_def $build/spares.def
