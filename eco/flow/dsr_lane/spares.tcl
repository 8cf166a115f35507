source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $root/flow/common/route_config.tcl
read_db $::env(ECO_BASE)
source $root/eco/flow/common/spare_cells.tcl
set reports $build/reports
file mkdir $reports

freeze_layout
filler_runs
set removed_fillers {}

# two groups at the centre of each unit's cells
foreach unit {plane_writer walker gather_scheduler tap_aligner interpolator} {
  lassign [cells_centre [list u_$unit.]] x y count
  puts "unit $unit: $count cells, centre [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  foreach group {0 1} { add_spare_group $unit $group $x $y }
}

global_connect
check_placement
puts "fillers removed: [llength $removed_fillers]"
set file [open $reports/eco_fillers_removed_spares.txt w]
puts $file [join [lsort $removed_fillers] \n]
close $file

write_db $build/spares.odb
write_def $build/spares.def
