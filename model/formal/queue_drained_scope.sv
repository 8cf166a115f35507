// the lane with free ports, and a mutated plane writer beside its own on the same inputs
module queue_drained_lane_scope (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_valid,
  input  logic [63:0]  pix_data,
  input  logic         pix_first,
  input  logic         pix_close,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_start,
  input  logic         vox_ready,
  output logic         segment_start,
  output logic         writer_credit,
  output logic         writer_valid,
  output logic         writer_close,
  output logic [13:0]  writer_state,
  output logic [13:0]  mutant_state,
  output logic [41:0]  writer_write,
  output logic [41:0]  mutant_write,
  output logic [4:0]   writer_word,
  output logic [4:0]   mutant_word,
  output logic [26:0]  writer_control,
  output logic [26:0]  mutant_control,
  output logic [575:0] writer_beats,
  output logic [575:0] mutant_beats,
  output logic         plane_open,
  output logic         closing,
  output logic [3:0]   receive_beat,
  output logic [3:0]   queue_head,
  output logic         queue_head_high,
  output logic [3:0]   queue_tail,
  output logic [4:0]   queue_count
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

  queue_drained_pair u_pair (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_valid     (u_lane.u_plane_writer.pix_valid),
    .pix_first     (u_lane.u_plane_writer.pix_first),
    .pix_close     (u_lane.u_plane_writer.pix_close),
    .pix_data      (u_lane.u_plane_writer.pix_data),
    .slab_tag      (u_lane.u_plane_writer.slab_tag),
    .consumed_rows (u_lane.u_plane_writer.consumed_rows),
    .mutant_state  (mutant_state),
    .mutant_write  (mutant_write),
    .mutant_word   (mutant_word),
    .mutant_control (mutant_control),
    .mutant_beats  (mutant_beats)
  );

  assign segment_start = u_lane.u_plane_writer.segment_start;
  assign writer_credit = u_lane.u_plane_writer.pix_credit;
  assign writer_valid = u_lane.u_plane_writer.pix_valid;
  assign writer_close = u_lane.u_plane_writer.pix_close;

  assign writer_state = {
    u_lane.u_plane_writer.pix_credit,
    u_lane.u_plane_writer.written_plane,
    u_lane.u_plane_writer.written_rows,
    u_lane.u_plane_writer.bank_write_enable
  };
  assign writer_write = {u_lane.u_plane_writer.bank_write_address, u_lane.u_plane_writer.bank_write_data};
  assign writer_word = u_lane.u_plane_writer.write_word;

  // other writer registers
  assign writer_control = {
    u_lane.u_plane_writer.plane_open,
    u_lane.u_plane_writer.closing,
    u_lane.u_plane_writer.empty_pending,
    u_lane.u_plane_writer.receive_row,
    u_lane.u_plane_writer.receive_beat,
    u_lane.u_plane_writer.queue_head,
    u_lane.u_plane_writer.queue_head_high,
    u_lane.u_plane_writer.queue_tail,
    u_lane.u_plane_writer.queue_count
  };

  for (genvar entry = 0; entry < 9; entry++) begin : g_beat
    assign writer_beats[entry * 64 +: 64] = u_lane.u_plane_writer.queue_beat[entry];
  end

  assign plane_open = u_lane.u_plane_writer.plane_open;
  assign closing = u_lane.u_plane_writer.closing;
  assign receive_beat = u_lane.u_plane_writer.receive_beat;
  assign queue_head = u_lane.u_plane_writer.queue_head;
  assign queue_head_high = u_lane.u_plane_writer.queue_head_high;
  assign queue_tail = u_lane.u_plane_writer.queue_tail;
  assign queue_count = u_lane.u_plane_writer.queue_count;

endmodule

// lane LANE as one_close_scope connects it to the pixel distribution, with the writer's inputs
module queue_drained_top_scope
  import dsr_pkg::*;
#(
  parameter int LANE = 0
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
  output logic             segment_start,
  output logic             writer_credit,
  output logic             writer_valid,
  output logic             writer_close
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
    .close_arrives    (),
    .close_with_first (),
    .closing          (),
    .close_waiting    ()
  );

  assign segment_start = u_scope.u_lane.u_plane_writer.segment_start;
  assign writer_credit = u_scope.u_lane.u_plane_writer.pix_credit;
  assign writer_valid = u_scope.u_lane.u_plane_writer.pix_valid;
  assign writer_close = u_scope.u_lane.u_plane_writer.pix_close;

endmodule

// the mutated writer and its outputs in the order of the scopes' writer_state and writer_write
module queue_drained_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_valid,
  input  logic         pix_first,
  input  logic         pix_close,
  input  logic [63:0]  pix_data,
  input  logic [1:0]   slab_tag,
  input  logic [6:0]   consumed_rows,
  output logic [13:0]  mutant_state,
  output logic [41:0]  mutant_write,
  output logic [4:0]   mutant_word,
  output logic [26:0]  mutant_control,
  output logic [575:0] mutant_beats
);

  logic        pix_credit;
  logic [1:0]  written_plane;
  logic [6:0]  written_rows;
  logic [3:0]  bank_write_enable;
  logic [9:0]  bank_write_address;
  logic [31:0] bank_write_data;

  dsr_plane_writer_queue_drained u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .pix_valid          (pix_valid),
    .pix_first          (pix_first),
    .pix_close          (pix_close),
    .pix_data           (pix_data),
    .slab_tag           (slab_tag),
    .consumed_rows      (consumed_rows),
    .pix_credit         (pix_credit),
    .written_plane      (written_plane),
    .written_rows       (written_rows),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  assign mutant_state = {pix_credit, written_plane, written_rows, bank_write_enable};
  assign mutant_write = {bank_write_address, bank_write_data};
  assign mutant_word = u_mutant.write_word;

  assign mutant_control = {
    u_mutant.plane_open,
    u_mutant.closing,
    u_mutant.empty_pending,
    u_mutant.receive_row,
    u_mutant.receive_beat,
    u_mutant.queue_head,
    u_mutant.queue_head_high,
    u_mutant.queue_tail,
    u_mutant.queue_count
  };

  for (genvar entry = 0; entry < 9; entry++) begin : g_beat
    assign mutant_beats[entry * 64 +: 64] = u_mutant.queue_beat[entry];
  end

endmodule
