module dsr_pixel_distribution
  import dsr_pkg::*;
(
  input  logic                   clk,
  // rst_n also disables the assertions, which Verilator counts as a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   scan_en,
  input  logic                   cam_valid,
  output logic                   cam_ready,
  input  logic [63:0]            cam_data,
  input  logic                   cam_first,
  input  logic                   start_pending,
  input  logic [15:0]            stack_planes,
  output logic                   stack_begin,
  output logic                   event_start_taken,
  output logic                   event_plane_begun,
  output logic                   plane_stack_first,
  output logic                   plane_stack_last,
  output logic                   event_short_plane,
  output logic                   event_dropped_beat,
  output logic [LANES-1:0]       pix_valid,
  output logic [LANES-1:0][63:0] pix_data,
  output logic [LANES-1:0]       pix_first,
  output logic [LANES-1:0]       pix_close,
  input  logic [LANES-1:0]       pix_ready
);

  localparam int CLOSE_WAIT = 8;
  localparam logic [5:0] LAST_BEAT = 6'(BEATS_PER_ROW - 1);
  localparam logic [5:0] LAST_ROW = 6'(ROWS_PER_PLANE - 1);

  typedef enum logic [1:0] {
    HOLD_NONE,
    HOLD_WAIT,
    HOLD_CREDIT
  } hold_state_t;

  // camera input register
  logic        input_clk;
  logic        beat_fresh;
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic        first_forward;
  logic        forward_on_first;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (cam_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= cam_data;
  end

  // first_forward is decided for the beat that the port may take in the same
  // cycle, and stays with a held cam_first until it leaves
  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_forward <= 1'b0;
    end else begin
      first_forward <= forward_on_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_fresh <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_fresh <= cam_ready;
      beat_valid <= cam_valid;
      beat_first <= cam_first;
    end
  end

  // lane credits
  logic [LANES-1:0] credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= pix_ready;
    end
  end

  // framing and stack state
  logic        plane_open;
  logic        plane_overrun;
  logic [5:0]  beat_index;
  logic [5:0]  row_index;
  logic [15:0] planes_to_begin;
  logic        held_stack_first;
  logic        held_stack_last;
  hold_state_t hold_state;
  logic [2:0]  wait_count;
  logic        close_held;

  // beat in the input register
  logic beat_arrived;
  logic new_beat;
  logic new_first;
  logic first_now;
  logic hold_begin;
  logic release_held;
  logic forward_first;
  logic forward_beat;
  logic forward_any;
  logic plane_end;
  logic close_plane;

  assign beat_arrived = beat_fresh && beat_valid;
  assign new_beat = beat_arrived && !beat_first;
  assign new_first = beat_arrived && beat_first;

  // cam_ready already fell behind a cam_first that must be held
  assign hold_begin = new_first && !cam_ready;
  assign first_now = new_first && cam_ready;

  // After a close, the held cam_first waits for every lane's credit, taken
  // by a stack or not. A lane still writing the closed plane has room for one
  // more close only, and a start in the wait could let a plane cut short after
  // lane 0 alone is ready bring it a second.
  assign release_held = hold_state == HOLD_CREDIT && (close_held ? &credit : !first_forward || credit[0]);
  assign forward_first = (first_now || release_held) && first_forward;
  assign forward_beat = new_beat && plane_open;
  assign forward_any = forward_first || forward_beat;
  assign plane_end = forward_beat && beat_index == LAST_BEAT && row_index == LAST_ROW;
  assign close_plane = hold_begin && plane_open;

  // stacks
  logic stack_take;
  logic stack_begins;
  logic take_stack_first;
  logic take_stack_last;
  logic [15:0] planes_to_begin_next;

  assign stack_take = new_first && first_forward;
  assign take_stack_first = planes_to_begin == '0;
  assign stack_begins = stack_take && take_stack_first;
  assign stack_begin = stack_begins;
  assign take_stack_last = take_stack_first ? stack_planes <= 16'd1 : planes_to_begin == 16'd1;

  // a stack of 0 planes takes one
  always_comb begin
    planes_to_begin_next = planes_to_begin;
    if (stack_begins) begin
      planes_to_begin_next = stack_planes == '0 ? '0 : stack_planes - 16'd1;
    end else if (stack_take) begin
      planes_to_begin_next = planes_to_begin - 16'd1;
    end
  end

  logic stack_clk;

  clock_gate u_stack_gate (
    .clk         (clk),
    .enable      (stack_take),
    .test_enable (scan_en),
    .gated_clk   (stack_clk)
  );

  always_ff @(posedge stack_clk or negedge rst_n) begin
    if (!rst_n) begin
      planes_to_begin <= '0;
      held_stack_first <= 1'b0;
      held_stack_last <= 1'b0;
    end else begin
      planes_to_begin <= planes_to_begin_next;
      held_stack_first <= take_stack_first;
      held_stack_last <= take_stack_last;
    end
  end

  // beat and row of the plane
  logic [5:0] beat_index_next;
  logic [5:0] row_index_next;
  logic       plane_open_next;
  logic       plane_overrun_next;

  always_comb begin
    beat_index_next = beat_index;
    row_index_next = row_index;
    if (forward_first) begin
      beat_index_next = 6'd1;
      row_index_next = 6'd0;
    end else if (forward_beat) begin
      beat_index_next = beat_index + 6'd1;
      if (beat_index == LAST_BEAT) begin
        row_index_next = row_index + 6'd1;
      end
    end
  end

  assign plane_open_next = forward_first || plane_open && !close_plane && !plane_end;
  assign plane_overrun_next = plane_end || plane_overrun && !new_first;

  logic position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (forward_any),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= 6'd0;
      row_index <= 6'd0;
    end else begin
      beat_index <= beat_index_next;
      row_index <= row_index_next;
    end
  end

  // held cam_first
  hold_state_t hold_state_next;
  logic [2:0]  wait_count_next;

  always_comb begin
    hold_state_next = hold_state;
    wait_count_next = wait_count;
    unique case (hold_state)
      HOLD_NONE: begin
        if (close_plane) begin
          hold_state_next = HOLD_WAIT;
          wait_count_next = 3'(CLOSE_WAIT - 1);
        end else if (hold_begin) begin
          hold_state_next = HOLD_CREDIT;
        end
      end
      HOLD_WAIT: begin
        if (wait_count == 3'd0) begin
          hold_state_next = HOLD_CREDIT;
        end else begin
          wait_count_next = wait_count - 3'd1;
        end
      end
      HOLD_CREDIT: begin
        if (release_held) begin
          hold_state_next = HOLD_NONE;
        end
      end
      default: hold_state_next = HOLD_NONE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_open <= 1'b0;
      plane_overrun <= 1'b0;
      hold_state <= HOLD_NONE;
      wait_count <= 3'd0;
      close_held <= 1'b0;
    end else begin
      plane_open <= plane_open_next;
      plane_overrun <= plane_overrun_next;
      hold_state <= hold_state_next;
      wait_count <= wait_count_next;
      close_held <= close_plane || close_held && !release_held;
    end
  end

  // camera ready
  // The next state already counts the beat in the input register, so the
  // three candidates below cover the port beat of this cycle. Only the last
  // choice among them depends on cam_valid and cam_first.
  // between planes the next beat may be a cam_first for lane 0, so lane 0's
  // credit is asked for there too; a cam_first taken without it would have
  // to be held, and cam_ready would fall inside lane 0's segment
  function automatic logic segment_allowed(input logic open, input logic [5:0] beat, input logic [LANES-1:0] lane_credit);
    return open ? beat[3:0] != 4'd0 || lane_credit[beat[5:4]] : lane_credit[0];
  endfunction

  logic start_available;
  logic hold_on_first;
  logic ready_no_beat;
  logic ready_after_beat;
  logic ready_after_first;
  logic holding_next;
  logic port_beat;

  assign start_available = start_pending && !event_start_taken && !stack_begins;
  assign forward_on_first = planes_to_begin_next != '0 || start_available;
  assign hold_on_first = plane_open_next || forward_on_first && !credit[0];
  assign holding_next = hold_state_next != HOLD_NONE;

  assign ready_no_beat = !holding_next && segment_allowed(plane_open_next, beat_index_next, credit);
  assign ready_after_beat = !holding_next && segment_allowed(
    plane_open_next && !(beat_index_next == LAST_BEAT && row_index_next == LAST_ROW),
    beat_index_next + 6'd1,
    credit);
  assign ready_after_first = !holding_next && !hold_on_first;

  assign port_beat = cam_valid && cam_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_ready <= 1'b0;
    end else if (!port_beat) begin
      cam_ready <= ready_no_beat;
    end else if (cam_first) begin
      cam_ready <= ready_after_first;
    end else begin
      cam_ready <= ready_after_beat;
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_start_taken <= 1'b0;
      event_plane_begun <= 1'b0;
      plane_stack_first <= 1'b0;
      plane_stack_last <= 1'b0;
      event_short_plane <= 1'b0;
      event_dropped_beat <= 1'b0;
    end else begin
      event_start_taken <= stack_begins;
      event_plane_begun <= forward_first;
      plane_stack_first <= forward_first && (first_now ? take_stack_first : held_stack_first);
      plane_stack_last <= forward_first && (first_now ? take_stack_last : held_stack_last);
      event_short_plane <= close_plane;
      event_dropped_beat <= new_beat && plane_overrun;
    end
  end

  // lane registers
  // Every lane gets pix_first with its own first beat of the plane, which is
  // beat 16l of row 0. A close that comes before that beat carries pix_first
  // as well, so that the lane still counts the plane as begun and ended.
  logic [1:0] forward_lane;
  logic       forward_lane_first;

  assign forward_lane = forward_first ? 2'd0 : beat_index[5:4];
  assign forward_lane_first = forward_first || row_index == 6'd0 && beat_index[3:0] == 4'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        select;
    logic        begun;
    logic        lane_clk;
    logic [63:0] lane_data;

    assign select = forward_any && forward_lane == 2'(lane);
    assign begun = row_index != 6'd0 || beat_index > 6'(BEATS_PER_SEGMENT * lane);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pix_valid[lane] <= 1'b0;
        pix_first[lane] <= 1'b0;
        pix_close[lane] <= 1'b0;
      end else begin
        pix_valid[lane] <= select;
        pix_first[lane] <= select && forward_lane_first || close_plane && !begun;
        pix_close[lane] <= close_plane;
      end
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (select),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= beat_data;
    end

    assign pix_data[lane] = lane_data;
  end

  // checks
  held_beat_kept: assert property (@(posedge clk) disable iff (!rst_n)
    hold_state != HOLD_NONE |-> !cam_ready && !beat_fresh);

  segment_with_credit: assert property (@(posedge clk) disable iff (!rst_n)
    forward_beat && beat_index[3:0] == 4'd0 |-> credit[beat_index[5:4]]);

  plane_with_credit: assert property (@(posedge clk) disable iff (!rst_n)
    forward_first |-> credit[0]);

  plane_after_close_with_credit: assert property (@(posedge clk) disable iff (!rst_n)
    forward_first && close_held |-> &credit);

endmodule
