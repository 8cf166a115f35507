// The plane writer's close state, rebuilt from the lane's pixel ports behind a copy of the lane's
// input register. Only ports are read, so the monitor also binds to a lane netlist.
module lane_close_monitor (
  input logic clk,
  input logic rst_n,
  input logic pix_valid,
  input logic pix_first,
  input logic pix_close
);

  localparam logic [3:0] LAST_BEAT = 4'd15;
  localparam logic [5:0] LAST_ROW = 6'd63;

  // no check before the lane's reset has acted
  logic armed = 1'b0;

  logic       valid_in;
  logic       first_in;
  logic       close_in;
  logic       plane_open;
  logic       closing;
  logic       empty_pending;
  logic [4:0] queue_words;
  logic [5:0] receive_row;
  logic [3:0] receive_beat;

  logic plane_begin;
  logic beat_take;
  logic push;
  logic segment_end;
  logic plane_received;
  logic close;
  logic empty_request;
  logic queue_empty;
  logic empty_plane;

  assign plane_begin = valid_in && first_in;
  assign beat_take = valid_in && !first_in && plane_open;
  assign push = plane_begin || beat_take;
  assign segment_end = beat_take && receive_beat == LAST_BEAT;
  assign plane_received = segment_end && receive_row == LAST_ROW;
  assign close = close_in && plane_open;
  assign empty_request = close_in && first_in && !plane_open;
  assign queue_empty = queue_words == 5'd0;
  assign empty_plane = (empty_request || empty_pending) && queue_empty && !closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
      valid_in <= 1'b0;
      first_in <= 1'b0;
      close_in <= 1'b0;
      plane_open <= 1'b0;
      closing <= 1'b0;
      empty_pending <= 1'b0;
      queue_words <= 5'd0;
      receive_row <= 6'd0;
      receive_beat <= 4'd0;
    end else begin
      valid_in <= pix_valid;
      first_in <= pix_first;
      close_in <= pix_close;
      empty_pending <= (empty_request || empty_pending) && !empty_plane;
      if (plane_begin) begin
        plane_open <= 1'b1;
      end else if (close || plane_received) begin
        plane_open <= 1'b0;
      end
      if (close) begin
        closing <= 1'b1;
      end else if (queue_empty) begin
        closing <= 1'b0;
      end
      queue_words <= queue_words + (push ? 5'd2 : 5'd0) - (queue_empty ? 5'd0 : 5'd1);
      if (plane_begin) begin
        receive_row <= 6'd0;
        receive_beat <= 4'd1;
      end else if (beat_take) begin
        receive_beat <= receive_beat + 4'd1;
        if (segment_end) begin
          receive_row <= receive_row + 6'd1;
        end
      end
    end
  end

  // the lane holds one close of a plane that it has not seen, and a second one would be merged
  one_close_pending: assert property (@(posedge clk) disable iff (!armed || !rst_n)
    close_in |-> !empty_pending)
    else $error("%m: pix_close while a close of an unseen plane still waits");

endmodule

bind dsr_lane lane_close_monitor u_close_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .pix_valid (pix_valid),
  .pix_first (pix_first),
  .pix_close (pix_close)
);
