module dsr_interpolator #(
  parameter int FRACTION_BITS = dsr_pkg::FRACTION_BITS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     taps_valid,
  input  logic                     taps_zero,
  input  logic                     taps_last,
  input  logic [FRACTION_BITS-1:0] taps_fu,
  input  logic [FRACTION_BITS-1:0] taps_fv,
  input  logic [FRACTION_BITS-1:0] taps_fw,
  input  logic [15:0]              tap_p0_r0_c0,
  input  logic [15:0]              tap_p0_r0_c1,
  input  logic [15:0]              tap_p0_r1_c0,
  input  logic [15:0]              tap_p0_r1_c1,
  input  logic [15:0]              tap_p1_r0_c0,
  input  logic [15:0]              tap_p1_r0_c1,
  input  logic [15:0]              tap_p1_r1_c0,
  input  logic [15:0]              tap_p1_r1_c1,

  output logic                     voxel_valid,
  output logic [15:0]              voxel_data,
  output logic                     voxel_last
);

  // along columns, edge 3
  logic [15:0] x_next [4];

  dsr_lerp #(.FRACTION_BITS(FRACTION_BITS)) u_lerp_p0_r0 (.a(tap_p0_r0_c0), .b(tap_p0_r0_c1), .f(taps_fu), .result(x_next[0]));
  dsr_lerp #(.FRACTION_BITS(FRACTION_BITS)) u_lerp_p0_r1 (.a(tap_p0_r1_c0), .b(tap_p0_r1_c1), .f(taps_fu), .result(x_next[1]));
  dsr_lerp #(.FRACTION_BITS(FRACTION_BITS)) u_lerp_p1_r0 (.a(tap_p1_r0_c0), .b(tap_p1_r0_c1), .f(taps_fu), .result(x_next[2]));
  dsr_lerp #(.FRACTION_BITS(FRACTION_BITS)) u_lerp_p1_r1 (.a(tap_p1_r1_c0), .b(tap_p1_r1_c1), .f(taps_fu), .result(x_next[3]));

  logic                     x_valid;
  logic                     x_zero;
  logic                     x_last;
  logic [FRACTION_BITS-1:0] x_fv;
  logic [FRACTION_BITS-1:0] x_fw;
  logic [15:0]              x [4];
  logic                     x_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= taps_valid;
    end
  end

  clock_gate u_x_gate (
    .clk         (clk),
    .enable      (taps_valid),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_zero <= taps_zero;
    x_last <= taps_last;
    x_fv <= taps_fv;
    x_fw <= taps_fw;
    x <= x_next;
  end

  // along rows, edge 4
  logic [15:0] y_next [2];

  dsr_lerp #(.FRACTION_BITS(FRACTION_BITS)) u_lerp_p0 (.a(x[0]), .b(x[1]), .f(x_fv), .result(y_next[0]));
  dsr_lerp #(.FRACTION_BITS(FRACTION_BITS)) u_lerp_p1 (.a(x[2]), .b(x[3]), .f(x_fv), .result(y_next[1]));

  logic                     y_valid;
  logic                     y_zero;
  logic                     y_last;
  logic [FRACTION_BITS-1:0] y_fw;
  logic [15:0]              y [2];
  logic                     y_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= x_valid;
    end
  end

  clock_gate u_y_gate (
    .clk         (clk),
    .enable      (x_valid),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_zero <= x_zero;
    y_last <= x_last;
    y_fw <= x_fw;
    y <= y_next;
  end

  // across planes, edge 5
  logic [15:0] voxel_next;
  logic        voxel_clk;

  dsr_lerp #(.FRACTION_BITS(FRACTION_BITS)) u_lerp_voxel (.a(y[0]), .b(y[1]), .f(y_fw), .result(voxel_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voxel_valid <= 1'b0;
    end else begin
      voxel_valid <= y_valid;
    end
  end

  clock_gate u_voxel_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (scan_en),
    .gated_clk   (voxel_clk)
  );

  // zero voxels carry stale taps and are masked only here
  always_ff @(posedge voxel_clk) begin
    voxel_last <= y_last;
    voxel_data <= y_zero ? 16'd0 : voxel_next;
  end

endmodule
