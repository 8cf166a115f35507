module dsr_tap_aligner #(
  parameter int FRACTION_BITS = dsr_pkg::FRACTION_BITS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     issue_valid,
  input  logic                     issue_zero,
  input  logic                     issue_straddle_first,
  input  logic                     issue_straddle_second,
  input  logic                     issue_clamp,
  input  logic                     issue_first_plane_parity,
  input  logic                     issue_row_parity,
  input  logic [FRACTION_BITS-1:0] issue_fu,
  input  logic [FRACTION_BITS-1:0] issue_fv,
  input  logic [FRACTION_BITS-1:0] issue_fw,
  input  logic                     issue_last,

  input  logic [31:0]              bank_read_data_0,
  input  logic [31:0]              bank_read_data_1,
  input  logic [31:0]              bank_read_data_2,
  input  logic [31:0]              bank_read_data_3,

  output logic                     taps_valid,
  output logic                     taps_zero,
  output logic                     taps_last,
  output logic [FRACTION_BITS-1:0] taps_fu,
  output logic [FRACTION_BITS-1:0] taps_fv,
  output logic [FRACTION_BITS-1:0] taps_fw,
  output logic [15:0]              tap_p0_r0_c0,
  output logic [15:0]              tap_p0_r0_c1,
  output logic [15:0]              tap_p0_r1_c0,
  output logic [15:0]              tap_p0_r1_c1,
  output logic [15:0]              tap_p1_r0_c0,
  output logic [15:0]              tap_p1_r0_c1,
  output logic [15:0]              tap_p1_r1_c0,
  output logic [15:0]              tap_p1_r1_c1
);

  // capture at edge 1
  logic                     capture_valid;
  logic                     capture_zero;
  logic                     capture_straddle_first;
  logic                     capture_straddle_second;
  logic                     capture_clamp;
  logic                     capture_first_plane_parity;
  logic                     capture_row_parity;
  logic [FRACTION_BITS-1:0] capture_fu;
  logic [FRACTION_BITS-1:0] capture_fv;
  logic [FRACTION_BITS-1:0] capture_fw;
  logic                     capture_last;
  logic [31:0]              capture_word [4];

  logic capture_slot_clk;
  logic capture_word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= issue_valid;
    end
  end

  clock_gate u_capture_slot_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_slot_clk)
  );

  always_ff @(posedge capture_slot_clk) begin
    capture_zero <= issue_zero;
    capture_straddle_first <= issue_straddle_first;
    capture_straddle_second <= issue_straddle_second;
    capture_clamp <= issue_clamp;
    capture_first_plane_parity <= issue_first_plane_parity;
    capture_row_parity <= issue_row_parity;
    capture_fu <= issue_fu;
    capture_fv <= issue_fv;
    capture_fw <= issue_fw;
    capture_last <= issue_last;
  end

  // read data are valid only in the cycle after a read, so the words are taken
  // straight from the bank pins
  clock_gate u_capture_word_gate (
    .clk         (clk),
    .enable      (issue_valid & ~issue_zero),
    .test_enable (scan_en),
    .gated_clk   (capture_word_clk)
  );

  always_ff @(posedge capture_word_clk) begin
    capture_word[0] <= bank_read_data_0;
    capture_word[1] <= bank_read_data_1;
    capture_word[2] <= bank_read_data_2;
    capture_word[3] <= bank_read_data_3;
  end

  // tap order by plane and row parity
  logic [1:0]  bank_of [4];
  logic [15:0] column_0 [4];
  logic [15:0] column_1 [4];

  wire high_for_column_0 = capture_clamp | capture_straddle_first;

  for (genvar plane = 0; plane < 2; plane++) begin : order_plane
    for (genvar row = 0; row < 2; row++) begin : order_row
      localparam int TAP = 2 * plane + row;
      assign bank_of[TAP] = {capture_first_plane_parity ^ (plane == 1), capture_row_parity ^ (row == 1)};
      assign column_0[TAP] = high_for_column_0 ? capture_word[bank_of[TAP]][31:16] : capture_word[bank_of[TAP]][15:0];
      assign column_1[TAP] = capture_straddle_second ? capture_word[bank_of[TAP]][15:0] : capture_word[bank_of[TAP]][31:16];
    end
  end

  // aligned taps at edge 2
  // a straddled gather loads column 0 from its first read and column 1 from its
  // second, so column 0 waits in its own tap register
  wire complete = capture_valid & ~capture_straddle_first;
  wire load_column_0 = capture_valid & ~capture_zero & ~capture_straddle_second;
  wire load_column_1 = capture_valid & ~capture_zero & ~capture_straddle_first;

  logic taps_slot_clk;
  logic column_0_clk;
  logic column_1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_valid <= 1'b0;
    end else begin
      taps_valid <= complete;
    end
  end

  clock_gate u_taps_slot_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (taps_slot_clk)
  );

  always_ff @(posedge taps_slot_clk) begin
    taps_zero <= capture_zero;
    taps_last <= capture_last;
    taps_fu <= capture_fu;
    taps_fv <= capture_fv;
    taps_fw <= capture_fw;
  end

  clock_gate u_column_0_gate (
    .clk         (clk),
    .enable      (load_column_0),
    .test_enable (scan_en),
    .gated_clk   (column_0_clk)
  );

  always_ff @(posedge column_0_clk) begin
    tap_p0_r0_c0 <= column_0[0];
    tap_p0_r1_c0 <= column_0[1];
    tap_p1_r0_c0 <= column_0[2];
    tap_p1_r1_c0 <= column_0[3];
  end

  clock_gate u_column_1_gate (
    .clk         (clk),
    .enable      (load_column_1),
    .test_enable (scan_en),
    .gated_clk   (column_1_clk)
  );

  always_ff @(posedge column_1_clk) begin
    tap_p0_r0_c1 <= column_1[0];
    tap_p0_r1_c1 <= column_1[1];
    tap_p1_r0_c1 <= column_1[2];
    tap_p1_r1_c1 <= column_1[3];
  end

endmodule
