module dsr_plane_writer
  import dsr_pkg::*;
(
  input  logic        clk,
  // the assertions' disable counts as a synchronous use of rst_n in Verilator
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        pix_valid,
  input  logic        pix_first,
  input  logic        pix_close,
  input  logic [63:0] pix_data,
  input  logic [1:0]  slab_tag,
  input  logic [6:0]  consumed_rows,
  output logic        pix_credit,
  output logic [1:0]  written_plane,
  output logic [6:0]  written_rows,
  output logic [3:0]  bank_write_enable,
  output logic [9:0]  bank_write_address,
  output logic [31:0] bank_write_data
);

  // a segment brings 32 words in 16 beats and the bank port drains one a
  // cycle from the cycle after the first beat, which leaves at most 17
  localparam int QUEUE_WORDS = 17;

  // whole beats are kept, because a ring of 17 words would need a
  // multiplexer in front of every entry
  localparam int QUEUE_BEATS = (QUEUE_WORDS + 1) / 2;
  localparam logic [3:0] QUEUE_LAST = 4'(QUEUE_BEATS - 1);
  localparam logic [6:0] PLANE_ENDED = 7'(ROWS_PER_PLANE);

  logic        plane_open;
  logic        closing;
  logic [5:0]  receive_row;
  logic [3:0]  receive_beat;
  logic [4:0]  write_word;
  logic [3:0]  queue_head;
  logic        queue_head_high;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic [63:0] queue_beat [QUEUE_BEATS];

  // beats
  logic plane_begin;
  logic beat_take;
  logic push;
  logic segment_start;
  logic segment_end;
  logic plane_received;
  logic close;
  logic empty_plane;

  assign plane_begin = pix_valid && pix_first;
  assign beat_take = pix_valid && !pix_first && plane_open;
  assign push = plane_begin || beat_take;
  assign segment_start = plane_begin || beat_take && receive_beat == 4'd0;
  assign segment_end = beat_take && receive_beat == 4'(BEATS_PER_SEGMENT - 1);
  assign plane_received = segment_end && receive_row == 6'(ROWS_PER_PLANE - 1);
  assign close = pix_close && plane_open;

  // a plane cut short before the lane's first beat arrives is begun and
  // ended in the lane too, so that every lane counts the same planes; it
  // waits until the queue holds no word of the previous plane, because
  // those words are written by the plane number
  logic empty_request;
  logic empty_pending;

  assign empty_request = pix_close && pix_first && !plane_open;

  // bank port
  logic        pop;
  logic        discard;
  logic        row_written;
  logic        queue_drained;
  logic [63:0] head_beat;

  assign pop = queue_count != 5'd0;
  assign row_written = pop && write_word == 5'd31;
  assign queue_drained = closing && queue_count == 5'd0;

  // words of a closed plane's partial segment are popped but not written,
  // because their row is not counted and may be read at once
  assign discard = closing && written_rows[5:0] == receive_row;

  assign empty_plane = (empty_request || empty_pending) && queue_count == 5'd0 && !closing;

  assign bank_write_address = {written_rows[5:1], write_word};

  always_comb begin
    head_beat = 64'd0;
    for (int entry = 0; entry < QUEUE_BEATS; entry++) begin
      head_beat = head_beat | {64{queue_head == 4'(entry)}} & queue_beat[entry];
    end
  end

  assign bank_write_data = queue_head_high ? head_beat[63:32] : head_beat[31:0];

  always_comb begin
    bank_write_enable = 4'b0000;
    bank_write_enable[{written_plane[0], written_rows[0]}] = pop && !discard;
  end

  // plane state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_open <= 1'b0;
      closing <= 1'b0;
      empty_pending <= 1'b0;
    end else begin
      empty_pending <= (empty_request || empty_pending) && !empty_plane;
      if (plane_begin) begin
        plane_open <= 1'b1;
      end else if (close || plane_received) begin
        plane_open <= 1'b0;
      end
      if (close) begin
        closing <= 1'b1;
      end else if (queue_drained) begin
        closing <= 1'b0;
      end
    end
  end

  // receive position
  logic receive_clk;

  clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_row <= 6'd0;
      receive_beat <= 4'd0;
    end else if (plane_begin) begin
      receive_row <= 6'd0;
      receive_beat <= 4'd1;
    end else begin
      receive_beat <= receive_beat + 4'd1;
      if (segment_end) begin
        receive_row <= receive_row + 6'd1;
      end
    end
  end

  // write position and written-row watermark
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (plane_begin || empty_plane || pop || queue_drained),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // after reset the writer stands at plane -1, ended
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_plane <= 2'd3;
      written_rows <= PLANE_ENDED;
      write_word <= 5'd0;
    end else if (plane_begin) begin
      written_plane <= written_plane + 2'd1;
      written_rows <= 7'd0;
      write_word <= 5'd0;
    end else if (empty_plane) begin
      written_plane <= written_plane + 2'd1;
      written_rows <= PLANE_ENDED;
    end else if (queue_drained) begin
      written_rows <= PLANE_ENDED;
    end else begin
      write_word <= write_word + 5'd1;
      if (row_written) begin
        written_rows <= written_rows + 7'd1;
      end
    end
  end

  // queue pointers, the head steps through both words of a beat
  function automatic logic [3:0] queue_step(input logic [3:0] index);
    return index == QUEUE_LAST ? 4'd0 : index + 4'd1;
  endfunction

  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 4'd0;
      queue_head_high <= 1'b0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (pop) begin
        queue_head_high <= !queue_head_high;
        if (queue_head_high) begin
          queue_head <= queue_step(queue_head);
        end
      end
      if (push) begin
        queue_tail <= queue_step(queue_tail);
      end
      queue_count <= queue_count + (push ? 5'd2 : 5'd0) - (pop ? 5'd1 : 5'd0);
    end
  end

  // queue beats
  for (genvar entry = 0; entry < QUEUE_BEATS; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_beat;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && queue_tail == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= pix_data;
    end

    assign queue_beat[entry] = entry_beat;
  end

  // row credit
  logic       plane_ended;
  logic [1:0] credit_plane;
  logic [5:0] credit_row;
  logic       row_free;
  logic       credit_ready;

  assign plane_ended = written_rows == PLANE_ENDED;
  assign credit_plane = plane_ended ? written_plane + 2'd1 : written_plane;
  assign credit_row = plane_ended ? 6'd0 : receive_row;

  // rule 2 asks about slab credit_plane - 1, which runs while the slab tag
  // is one behind, has ended when it is equal or one ahead, and has not
  // started when it is two behind
  always_comb begin
    unique case (slab_tag - credit_plane)
      2'd3: row_free = consumed_rows > {1'b0, credit_row};
      2'd0, 2'd1: row_free = 1'b1;
      default: row_free = 1'b0;
    endcase
  end

  assign credit_ready = queue_count == 5'd0 && !closing && !empty_pending && row_free
                        && (plane_open ? receive_beat == 4'd0 : plane_ended);

  // pix_close withdraws the credit, which may be for the closed plane's next row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_credit <= 1'b0;
    end else if (pix_close || segment_start) begin
      pix_credit <= 1'b0;
    end else if (credit_ready) begin
      pix_credit <= 1'b1;
    end
  end

  // protocol checks
  queue_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> queue_count < 5'(QUEUE_WORDS));

  segment_on_credit: assert property (@(posedge clk) disable iff (!rst_n)
    segment_start |-> pix_credit);

  plane_after_end: assert property (@(posedge clk) disable iff (!rst_n)
    plane_begin |-> plane_ended && !plane_open);

  empty_plane_after_end: assert property (@(posedge clk) disable iff (!rst_n)
    empty_plane |-> plane_ended && !closing);

  close_without_beat: assert property (@(posedge clk) disable iff (!rst_n)
    pix_close |-> !pix_valid);

  // one close of an unseen plane can wait, and none may come on top of it
  one_close_pending: assert property (@(posedge clk) disable iff (!rst_n)
    pix_close |-> !empty_pending);

endmodule
