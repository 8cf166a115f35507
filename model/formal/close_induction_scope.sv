// lane LANE as one_close_scope connects it, with the state that the induction's lemmas read
module close_induction_scope
  import dsr_pkg::*;
#(
  parameter int LANE = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cam_valid,
  input  logic [63:0]      cam_data,
  input  logic             cam_first,
  input  logic             start_pending,
  input  logic [15:0]      stack_planes,
  input  logic [LANES-1:0] other_ready,
  input  logic             cfg_valid,
  input  logic [3:0]       cfg_addr,
  input  logic [31:0]      cfg_data,
  input  logic             cfg_start,
  input  logic             vox_ready,
  output logic             close_arrives,
  output logic             close_waiting,
  output logic [1:0]       hold_state,
  output logic [2:0]       wait_count,
  output logic             close_held,
  output logic [LANES-1:0] credit,
  output logic             cam_ready,
  output logic             beat_fresh,
  output logic             lane_close,
  output logic             writer_credit
);

  one_close_scope #(
    .LANE (LANE)
  ) u_scope (
    .clk              (clk),
    .rst_n            (rst_n),
    .cam_valid        (cam_valid),
    .cam_data         (cam_data),
    .cam_first        (cam_first),
    .start_pending    (start_pending),
    .stack_planes     (stack_planes),
    .other_ready      (other_ready),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_start        (cfg_start),
    .vox_ready        (vox_ready),
    .close_arrives    (close_arrives),
    .close_with_first (),
    .closing          (),
    .close_waiting    (close_waiting)
  );

  // held cam_first in the top
  assign hold_state = u_scope.u_pixel_distribution.hold_state;
  assign wait_count = u_scope.u_pixel_distribution.wait_count;
  assign close_held = u_scope.u_pixel_distribution.close_held;
  assign credit = u_scope.u_pixel_distribution.credit;
  assign cam_ready = u_scope.u_pixel_distribution.cam_ready;
  assign beat_fresh = u_scope.u_pixel_distribution.beat_fresh;

  // close and credit on both sides of the lane port
  assign lane_close = u_scope.u_pixel_distribution.pix_close[LANE];
  assign writer_credit = u_scope.u_lane.u_plane_writer.pix_credit;

endmodule
