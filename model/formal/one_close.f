--ignore-assertions
--blackboxed-module dsr_gather_scheduler
--blackboxed-module dsr_walker
--blackboxed-module dsr_tap_aligner
--blackboxed-module dsr_interpolator
dsr_pkg.sv
dsr_pixel_distribution.sv
dsr_lane.sv
dsr_plane_writer.sv
dsr_gather_scheduler.sv
dsr_walker.sv
dsr_tap_aligner.sv
dsr_interpolator.sv
dsr_lerp.sv
clock_gate.sv
lane_close_monitor.sv
one_close_scope.sv
