// the pixel distribution and lane LANE as the top connects them, the other lanes' credits free
module one_close_scope
  import dsr_pkg::*;
#(
  parameter int LANE = 1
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
  output logic             close_with_first,
  output logic             closing,
  output logic             close_waiting
);

  logic [LANES-1:0]       pix_valid;
  logic [LANES-1:0][63:0] pix_data;
  logic [LANES-1:0]       pix_first;
  logic [LANES-1:0]       pix_close;
  logic [LANES-1:0]       pix_ready;
  logic                   lane_ready;

  always_comb begin
    pix_ready = other_ready;
    pix_ready[LANE] = lane_ready;
  end

  dsr_pixel_distribution u_pixel_distribution (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cam_valid          (cam_valid),
    .cam_ready          (),
    .cam_data           (cam_data),
    .cam_first          (cam_first),
    .start_pending      (start_pending),
    .stack_planes       (stack_planes),
    .event_start_taken  (),
    .event_plane_begun  (),
    .plane_stack_first  (),
    .plane_stack_last   (),
    .event_short_plane  (),
    .event_dropped_beat (),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .pix_first          (pix_first),
    .pix_close          (pix_close),
    .pix_ready          (pix_ready)
  );

  dsr_lane u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (),
    .pix_valid  (pix_valid[LANE]),
    .pix_ready  (lane_ready),
    .pix_data   (pix_data[LANE]),
    .pix_first  (pix_first[LANE]),
    .pix_close  (pix_close[LANE]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_start  (cfg_start),
    .vox_valid  (),
    .vox_ready  (vox_ready),
    .vox_data   (),
    .vox_last   (),
    .stat_busy  (),
    .stat_error ()
  );

  // plane writer inputs and close state
  assign close_arrives = u_lane.u_plane_writer.pix_close;
  assign close_with_first = u_lane.u_plane_writer.pix_first;
  assign closing = u_lane.u_plane_writer.closing;
  assign close_waiting = u_lane.u_plane_writer.empty_pending;

endmodule

// one lane with free pixel ports, for the testbench's rebuilt close state
module monitor_scope (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  input  logic        pix_first,
  input  logic        pix_close,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        cfg_start,
  input  logic        vox_ready,
  output logic [20:0] writer_state,
  output logic [20:0] monitor_state
);

  dsr_lane u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (),
    .pix_valid  (pix_valid),
    .pix_ready  (),
    .pix_data   (pix_data),
    .pix_first  (pix_first),
    .pix_close  (pix_close),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_start  (cfg_start),
    .vox_valid  (),
    .vox_ready  (vox_ready),
    .vox_data   (),
    .vox_last   (),
    .stat_busy  (),
    .stat_error ()
  );

  assign writer_state = {
    u_lane.pix_valid_q,
    u_lane.pix_first_q,
    u_lane.pix_close_q,
    u_lane.u_plane_writer.plane_open,
    u_lane.u_plane_writer.closing,
    u_lane.u_plane_writer.empty_pending,
    u_lane.u_plane_writer.queue_count,
    u_lane.u_plane_writer.receive_row,
    u_lane.u_plane_writer.receive_beat
  };

  assign monitor_state = {
    u_lane.u_close_monitor.valid_in,
    u_lane.u_close_monitor.first_in,
    u_lane.u_close_monitor.close_in,
    u_lane.u_close_monitor.plane_open,
    u_lane.u_close_monitor.closing,
    u_lane.u_close_monitor.empty_pending,
    u_lane.u_close_monitor.queue_words,
    u_lane.u_close_monitor.receive_row,
    u_lane.u_close_monitor.receive_beat
  };

endmodule
