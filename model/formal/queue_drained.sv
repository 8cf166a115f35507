// The clock has one edge every two solver steps, as in one_close.sv. Every other input is free
// in every step.
module queue_drained_lane (
  input logic        rst_n,
  input logic        pix_valid,
  input logic [63:0] pix_data,
  input logic        pix_first,
  input logic        pix_close,
  input logic        cfg_valid,
  input logic [3:0]  cfg_addr,
  input logic [31:0] cfg_data,
  input logic        cfg_start,
  input logic        vox_ready
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  initial assume (!rst_n);

  logic         segment_start;
  logic         writer_credit;
  logic         writer_valid;
  logic         writer_close;
  logic [13:0]  writer_state;
  logic [13:0]  mutant_state;
  logic [41:0]  writer_write;
  logic [41:0]  mutant_write;
  logic [4:0]   writer_word;
  logic [4:0]   mutant_word;
  logic [26:0]  writer_control;
  logic [26:0]  mutant_control;
  logic [575:0] writer_beats;
  logic [575:0] mutant_beats;
  logic         plane_open;
  logic         closing;
  logic [3:0]   receive_beat;
  logic [3:0]   queue_head;
  logic         queue_head_high;
  logic [3:0]   queue_tail;
  logic [4:0]   queue_count;

  queue_drained_lane_scope u_scope (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_first      (pix_first),
    .pix_close      (pix_close),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_start      (cfg_start),
    .vox_ready      (vox_ready),
    .segment_start  (segment_start),
    .writer_credit  (writer_credit),
    .writer_valid   (writer_valid),
    .writer_close   (writer_close),
    .writer_state   (writer_state),
    .mutant_state   (mutant_state),
    .writer_write   (writer_write),
    .mutant_write   (mutant_write),
    .writer_word    (writer_word),
    .mutant_word    (mutant_word),
    .writer_control (writer_control),
    .mutant_control (mutant_control),
    .writer_beats   (writer_beats),
    .mutant_beats   (mutant_beats),
    .plane_open      (plane_open),
    .closing         (closing),
    .receive_beat    (receive_beat),
    .queue_head      (queue_head),
    .queue_head_high (queue_head_high),
    .queue_tail      (queue_tail),
    .queue_count     (queue_count)
  );

  always @* begin
    if (rst_n) begin
      // the writer's own input checks
`ifndef WITHOUT_SEGMENT_ON_CREDIT
      segment_on_credit: assume (!segment_start || writer_credit);
`endif
      close_without_beat: assume (!(writer_close && writer_valid));

      // outputs, bank_write_enable in the low nibble of the state
      ports_match: assert (writer_state == mutant_state);
      write_port_match: assert (writer_state[3:0] == 4'b0000 || writer_write == mutant_write);

      // lemmas
      control_match: assert (writer_control == mutant_control);
      words_differ_idle: assert (writer_word == mutant_word || queue_count == 5'd0 && !plane_open);
      closing_without_credit: assert (!closing || !writer_credit && !plane_open);
      credit_on_empty_queue: assert (!writer_credit || queue_count == 5'd0 && (!plane_open || receive_beat == 4'd0));
      segment_queue_bound: assert (!plane_open || receive_beat == 4'd0 || queue_count <= {1'b0, receive_beat} + 5'd1);
      queue_within_depth: assert (queue_count <= 5'd17);
      pointers_in_range: assert (queue_head < 4'd9 && queue_tail < 4'd9);
      tail_after_words: assert (queue_tail == (queue_head + (queue_head_high + queue_count + 5'd1) / 5'd2) % 5'd9);

      mutant_acts: cover (writer_word != mutant_word);
    end
  end

  // An entry is live while it holds a word in the queue. The entries have no reset, so the two
  // copies may differ in the others.
  logic [8:0] live_beat_differs;

  for (genvar entry = 0; entry < 9; entry++) begin : g_entry
    wire [3:0] distance = (entry + 9 - queue_head) % 9;

    assign live_beat_differs[entry] = {1'b0, distance, 1'b0} < queue_head_high + queue_count
                                      && writer_beats[entry * 64 +: 64] != mutant_beats[entry * 64 +: 64];
  end

  always @* begin
    if (rst_n) begin
      live_beats_match: assert (live_beat_differs == 9'b0);
    end
  end

endmodule

module queue_drained_top (
  input logic        rst_n,
  input logic        cam_valid,
  input logic [63:0] cam_data,
  input logic        cam_first,
  input logic        start_pending,
  input logic [15:0] stack_planes,
  input logic [3:0]  other_ready,
  input logic        cfg_valid,
  input logic [3:0]  cfg_addr,
  input logic [31:0] cfg_data,
  input logic        cfg_start,
  input logic        vox_ready
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  initial assume (!rst_n);

  logic segment_start;
  logic writer_credit;
  logic writer_valid;
  logic writer_close;

  queue_drained_top_scope u_scope (
    .clk           (clk),
    .rst_n         (rst_n),
    .cam_valid     (cam_valid),
    .cam_data      (cam_data),
    .cam_first     (cam_first),
    .start_pending (start_pending),
    .stack_planes  (stack_planes),
    .other_ready   (other_ready),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_start     (cfg_start),
    .vox_ready     (vox_ready),
    .segment_start (segment_start),
    .writer_credit (writer_credit),
    .writer_valid  (writer_valid),
    .writer_close  (writer_close)
  );

  // the lane task's assumptions
  always @* begin
    if (rst_n) begin
      segment_on_credit: assert (!segment_start || writer_credit);
      close_without_beat: assert (!(writer_close && writer_valid));
      segment_reaches_writer: cover (segment_start);
      close_reaches_writer: cover (writer_close);
    end
  end

endmodule
