module dsr_walker
  import dsr_pkg::*;
(
  input  logic                     clk,
  // the assertions' disable counts as a synchronous use of rst_n in Verilator
  /* verilator lint_off SYNCASYNCNET */
  input  logic                     rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                     scan_en,
  input  logic                     cfg_valid,
  input  logic [3:0]               cfg_addr,
  input  logic [23:0]              cfg_data,
  input  logic                     cfg_start,
  input  logic                     walk_take,
  output logic                     walk_valid,
  output logic                     walk_last,
  output logic [6:0]               walk_u_int,
  output logic [7:0]               walk_v_int,
  output logic [FRACTION_BITS-1:0] walk_fu,
  output logic [FRACTION_BITS-1:0] walk_fv,
  output logic [FRACTION_BITS-1:0] walk_fw
);

  localparam int PARAMETER_COUNT = int'(CFG_SHEAR) + 1;
  localparam logic [U_WIDTH-1:0] U_LIMIT = U_WIDTH'(64) << COORD_FRACTION;

  // lane parameters
  logic [PARAMETER_COUNT-1:0] parameter_clk;

  for (genvar address = 0; address < PARAMETER_COUNT; address++) begin : g_parameter
    clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_valid && cfg_addr == 4'(address)),
      .test_enable (scan_en),
      .gated_clk   (parameter_clk[address])
    );
  end

  logic [7:0]         last_column;
  logic [7:0]         last_row;
  logic [3:0]         last_step;
  logic [21:0]        u_start;
  logic [21:0]        u_col_inc;
  logic [V_WIDTH-1:0] v_start;
  logic [V_WIDTH-1:0] v_row_inc;
  logic [V_WIDTH-1:0] v_step_inc;
  logic [W_WIDTH-1:0] w_start;
  logic [W_WIDTH-1:0] w_row_inc;
  logic [W_WIDTH-1:0] w_step_inc;
  logic [V_WIDTH-1:0] shear;

  always_ff @(posedge parameter_clk[CFG_GRID_SIZE]) {last_step, last_row, last_column} <= cfg_data[19:0];
  always_ff @(posedge parameter_clk[CFG_U_START]) u_start <= cfg_data[21:0];
  always_ff @(posedge parameter_clk[CFG_U_COL_INC]) u_col_inc <= cfg_data[21:0];
  always_ff @(posedge parameter_clk[CFG_V_START]) v_start <= cfg_data[23:0];
  always_ff @(posedge parameter_clk[CFG_V_ROW_INC]) v_row_inc <= cfg_data[23:0];
  always_ff @(posedge parameter_clk[CFG_V_STEP_INC]) v_step_inc <= cfg_data[23:0];
  always_ff @(posedge parameter_clk[CFG_W_START]) w_start <= cfg_data[15:0];
  always_ff @(posedge parameter_clk[CFG_W_ROW_INC]) w_row_inc <= cfg_data[15:0];
  always_ff @(posedge parameter_clk[CFG_W_STEP_INC]) w_step_inc <= cfg_data[15:0];
  always_ff @(posedge parameter_clk[CFG_SHEAR]) shear <= cfg_data[23:0];

  // position
  logic [U_WIDTH-1:0] u;
  logic [V_WIDTH-1:0] v;
  logic [W_WIDTH-1:0] w;
  logic [V_WIDTH-1:0] v_row;
  logic [W_WIDTH-1:0] w_row;
  logic [7:0]         column;
  logic [3:0]         step;
  logic [7:0]         row;

  assign walk_u_int = u[U_WIDTH-1:COORD_FRACTION];
  assign walk_fu = u[COORD_FRACTION-1:COORD_FRACTION-FRACTION_BITS];
  assign walk_v_int = v[V_WIDTH-1:COORD_FRACTION];
  assign walk_fv = v[COORD_FRACTION-1:COORD_FRACTION-FRACTION_BITS];
  assign walk_fw = w[COORD_FRACTION-1:COORD_FRACTION-FRACTION_BITS];

  // loop ends
  logic start;
  logic column_end;
  logic step_end;

  assign start = cfg_start && !cfg_data[0];
  assign column_end = column == last_column;
  assign step_end = step == last_step;
  assign walk_last = column_end && step_end && row == last_row;

  // next column, u saturates at 64.0
  logic [U_WIDTH:0]   u_sum;
  logic [U_WIDTH-1:0] u_next;

  assign u_sum = {1'b0, u} + (U_WIDTH + 1)'(u_col_inc);
  assign u_next = u_sum >= {1'b0, U_LIMIT} ? U_LIMIT : u_sum[U_WIDTH-1:0];

  // next step and next row, both outcomes of the plane wrap are summed at
  // once and the fraction carry only selects, to keep the 24-bit adds off
  // the end of the 16-bit carry chain
  logic [W_WIDTH:0]   w_step_sum;
  logic [W_WIDTH:0]   w_row_sum;
  logic [V_WIDTH-1:0] v_step_plain;
  logic [V_WIDTH-1:0] v_step_sheared;
  logic [V_WIDTH-1:0] v_row_plain;
  logic [V_WIDTH-1:0] v_row_sheared;
  logic [V_WIDTH-1:0] v_step_next;
  logic [V_WIDTH-1:0] v_row_next;

  assign w_step_sum = {1'b0, w} + {1'b0, w_step_inc};
  assign w_row_sum = {1'b0, w_row} + {1'b0, w_row_inc};
  assign v_step_plain = v + v_step_inc;
  assign v_step_sheared = v + v_step_inc + shear;
  assign v_row_plain = v_row + v_row_inc;
  assign v_row_sheared = v_row + v_row_inc + shear;
  assign v_step_next = w_step_sum[W_WIDTH] ? v_step_sheared : v_step_plain;
  assign v_row_next = w_row_sum[W_WIDTH] ? v_row_sheared : v_row_plain;

  // column loop
  logic column_clk;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (start || walk_take),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 8'd0;
    end else if (start || column_end) begin
      column <= 8'd0;
    end else begin
      column <= column + 8'd1;
    end
  end

  always_ff @(posedge column_clk) begin
    if (start || column_end) begin
      u <= U_WIDTH'(u_start);
    end else begin
      u <= u_next;
    end
  end

  // step loop
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || walk_take && column_end),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (start || step_end) begin
      step <= 4'd0;
    end else begin
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge step_clk) begin
    if (start) begin
      v <= v_start;
      w <= w_start;
    end else if (step_end) begin
      v <= v_row_next;
      w <= w_row_sum[W_WIDTH-1:0];
    end else begin
      v <= v_step_next;
      w <= w_step_sum[W_WIDTH-1:0];
    end
  end

  // row loop
  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (start || walk_take && column_end && step_end),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 8'd0;
    end else if (start) begin
      row <= 8'd0;
    end else begin
      row <= row + 8'd1;
    end
  end

  always_ff @(posedge row_clk) begin
    if (start) begin
      v_row <= v_start;
      w_row <= w_start;
    end else begin
      v_row <= v_row_next;
      w_row <= w_row_sum[W_WIDTH-1:0];
    end
  end

  // walk state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (start) begin
      walk_valid <= 1'b1;
    end else if (walk_take && walk_last) begin
      walk_valid <= 1'b0;
    end
  end

  // parameters change only between slabs
  config_while_idle: assert property (@(posedge clk) disable iff (!rst_n)
    cfg_valid || cfg_start |-> !walk_valid);

  take_while_valid: assert property (@(posedge clk) disable iff (!rst_n)
    walk_take |-> walk_valid);

endmodule
