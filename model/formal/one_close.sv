// Both tops make their own clock, one edge every two solver steps, because the RTL's clock
// gates need the multiclock model. Every other input is free in every step.
module one_close #(
  parameter bit WAIT_UNUSED = 1'b0
) (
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

  logic close_arrives;
  logic close_with_first;
  logic closing;
  logic close_waiting;

  one_close_scope u_scope (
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
    .close_with_first (close_with_first),
    .closing          (closing),
    .close_waiting    (close_waiting)
  );

  always @* begin
    if (rst_n) begin
      one_close_pending: assert (!(close_arrives && close_waiting));
      second_close_while_closing: cover (close_arrives && close_with_first && closing);
      close_waits_alone: cover (close_waiting && !closing);
      if (WAIT_UNUSED) begin
        wait_unused: assert (!close_waiting);
      end
    end
  end

endmodule

module monitor_match (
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

  logic [20:0] writer_state;
  logic [20:0] monitor_state;

  monitor_scope u_scope (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_first     (pix_first),
    .pix_close     (pix_close),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_start     (cfg_start),
    .vox_ready     (vox_ready),
    .writer_state  (writer_state),
    .monitor_state (monitor_state)
  );

  always @* begin
    if (rst_n) begin
      monitor_follows_writer: assert (monitor_state == writer_state);
    end
  end

endmodule
