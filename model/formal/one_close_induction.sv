// The lemmas are asserted beside the bound and proved in the same induction, so none of them is
// assumed in a step where it is not also checked.
module one_close_induction (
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

  localparam logic [1:0] HOLD_NONE = 2'd0;
  localparam logic [1:0] HOLD_WAIT = 2'd1;
  localparam logic [1:0] HOLD_CREDIT = 2'd2;
  localparam logic [3:0] CLOSE_WAIT = 4'd8;

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  initial assume (!rst_n);

  logic       close_arrives;
  logic       close_waiting;
  logic [1:0] hold_state;
  logic [2:0] wait_count;
  logic       close_held;
  logic [3:0] credit;
  logic       cam_ready;
  logic       beat_fresh;
  logic       lane_close;
  logic       writer_credit;

  close_induction_scope u_scope (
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
    .close_arrives (close_arrives),
    .close_waiting (close_waiting),
    .hold_state    (hold_state),
    .wait_count    (wait_count),
    .close_held    (close_held),
    .credit        (credit),
    .cam_ready     (cam_ready),
    .beat_fresh    (beat_fresh),
    .lane_close    (lane_close),
    .writer_credit (writer_credit)
  );

  // release owed from the last cycle, cycles spent in HOLD_WAIT
  logic       release_due = 1'b0;
  logic [3:0] wait_cycles = 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_due <= 1'b0;
      wait_cycles <= 4'd0;
    end else begin
      release_due <= hold_state == HOLD_CREDIT && &credit;
      wait_cycles <= hold_state == HOLD_WAIT ? wait_cycles + 4'd1 : 4'd0;
    end
  end

  always @* begin
    if (rst_n) begin
      one_close_pending: assert (!(close_arrives && close_waiting));

      // the top's hold
      hold_stops_port: assert (hold_state == HOLD_NONE || !cam_ready && !beat_fresh);
      close_holds: assert (!close_held || hold_state != HOLD_NONE);

      // a close on its way to the plane writer
      close_leaves_top: assert (!lane_close || hold_state == HOLD_WAIT && wait_count == 3'd7);
      close_reaches_writer: assert (!close_arrives || hold_state == HOLD_WAIT && wait_count == 3'd6);

      // the waiting close of an unseen plane
      waiting_without_credit: assert (!close_waiting || !writer_credit);
      waiting_until_release: assert (!close_waiting || close_held);

      // release bound
      release_on_credit: assert (!release_due || hold_state == HOLD_NONE);
      wait_counted: assert (hold_state != HOLD_WAIT || wait_cycles + 4'(wait_count) == CLOSE_WAIT - 4'd1);
      wait_exact: assert (wait_cycles == 4'd0 || hold_state == HOLD_WAIT
        || hold_state == HOLD_CREDIT && wait_cycles == CLOSE_WAIT);
    end
  end

endmodule
