module dsr_register_file
  import dsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_read_data,
  input  logic        event_plane_begun,
  input  logic        event_short_plane,
  input  logic        event_dropped_beat,
  input  logic        event_voxel_word,
  input  logic        event_range_error,
  input  logic        event_start_taken,
  input  logic        stack_active,
  input  logic        lanes_busy,
  output logic        start_pending,
  output logic [15:0] stack_planes,
  output logic [19:0] grid_size,
  output logic [21:0] u_start,
  output logic [21:0] u_col_inc,
  output logic [23:0] v_start,
  output logic [23:0] v_row_inc,
  output logic [23:0] v_step_inc,
  output logic [15:0] w_start,
  output logic [15:0] w_row_inc,
  output logic [15:0] w_step_inc,
  output logic [23:0] shear
);

  localparam logic [31:0] ID_VALUE = 32'h4453_5201;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_STACK_PLANES = 8'h03;
  localparam logic [7:0] ADDRESS_REVISION = 8'h04;
  localparam logic [7:0] ADDRESS_COUNTER = 8'h08;
  localparam logic [3:0] GEOMETRY_PAGE = 4'h1;

  localparam int COUNTERS = 4;
  localparam int GEOMETRY_REGISTERS = 10;

  logic write_strobe;
  logic control_write;
  logic status_write;
  logic stack_planes_write;
  logic stack_planes_clk;
  logic range_error;
  logic frame_error;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] counter_clk;
  logic [COUNTERS-1:0][31:0] counter_value;
  logic [GEOMETRY_REGISTERS-1:0] geometry_write;
  logic [GEOMETRY_REGISTERS-1:0] geometry_clk;
  logic [3:0] revision_kit;
  logic [3:0] revision_metal;

  // write decode
  assign write_strobe = access_valid && access_write;
  assign control_write = write_strobe && access_address == ADDRESS_CONTROL;
  assign status_write = write_strobe && access_address == ADDRESS_STATUS;
  assign stack_planes_write = write_strobe && access_address == ADDRESS_STACK_PLANES;

  // control and status flags
  // a start written in the cycle that takes the pending one stays pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      range_error <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      start_pending <= (control_write && access_write_data[0]) || (start_pending && !event_start_taken);
      range_error <= event_range_error || (range_error && !(status_write && access_write_data[4]));
      frame_error <= event_short_plane || event_dropped_beat || (frame_error && !(status_write && access_write_data[5]));
    end
  end

  // stack planes
  clock_gate u_stack_planes_gate (
    .clk         (clk),
    .enable      (stack_planes_write),
    .test_enable (scan_en),
    .gated_clk   (stack_planes_clk)
  );

  always_ff @(posedge stack_planes_clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_planes <= 16'd64;
    end else begin
      stack_planes <= access_write_data[15:0];
    end
  end

  // event counters
  assign counter_event = {event_voxel_word, event_dropped_beat, event_short_plane, event_plane_begun};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] count;

    assign counter_clear[i] = write_strobe && access_address == ADDRESS_COUNTER + 8'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event[i] || counter_clear[i]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[i])
    );

    // a clear in the cycle of an event leaves that event counted
    always_ff @(posedge counter_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else if (counter_clear[i]) begin
        count <= 32'(counter_event[i]);
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[i] = count;
  end

  // geometry
  for (genvar i = 0; i < GEOMETRY_REGISTERS; i++) begin : g_geometry
    assign geometry_write[i] = write_strobe && access_address == {GEOMETRY_PAGE, 4'(i)};

    clock_gate u_gate (
      .clk         (clk),
      .enable      (geometry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (geometry_clk[i])
    );
  end

  always_ff @(posedge geometry_clk[CFG_GRID_SIZE] or negedge rst_n) begin
    if (!rst_n) begin
      grid_size <= 20'h0_243F;
    end else begin
      grid_size <= access_write_data[19:0];
    end
  end

  always_ff @(posedge geometry_clk[CFG_U_START] or negedge rst_n) begin
    if (!rst_n) begin
      u_start <= 22'h00_8000;
    end else begin
      u_start <= access_write_data[21:0];
    end
  end

  always_ff @(posedge geometry_clk[CFG_U_COL_INC] or negedge rst_n) begin
    if (!rst_n) begin
      u_col_inc <= 22'h01_0000;
    end else begin
      u_col_inc <= access_write_data[21:0];
    end
  end

  always_ff @(posedge geometry_clk[CFG_V_START] or negedge rst_n) begin
    if (!rst_n) begin
      v_start <= 24'h00_4CCD;
    end else begin
      v_start <= access_write_data[23:0];
    end
  end

  always_ff @(posedge geometry_clk[CFG_V_ROW_INC] or negedge rst_n) begin
    if (!rst_n) begin
      v_row_inc <= 24'h01_999A;
    end else begin
      v_row_inc <= access_write_data[23:0];
    end
  end

  always_ff @(posedge geometry_clk[CFG_V_STEP_INC] or negedge rst_n) begin
    if (!rst_n) begin
      v_step_inc <= 24'h00_0000;
    end else begin
      v_step_inc <= access_write_data[23:0];
    end
  end

  always_ff @(posedge geometry_clk[CFG_W_START] or negedge rst_n) begin
    if (!rst_n) begin
      w_start <= 16'h199A;
    end else begin
      w_start <= access_write_data[15:0];
    end
  end

  always_ff @(posedge geometry_clk[CFG_W_ROW_INC] or negedge rst_n) begin
    if (!rst_n) begin
      w_row_inc <= 16'h599A;
    end else begin
      w_row_inc <= access_write_data[15:0];
    end
  end

  always_ff @(posedge geometry_clk[CFG_W_STEP_INC] or negedge rst_n) begin
    if (!rst_n) begin
      w_step_inc <= 16'h0000;
    end else begin
      w_step_inc <= access_write_data[15:0];
    end
  end

  always_ff @(posedge geometry_clk[CFG_SHEAR] or negedge rst_n) begin
    if (!rst_n) begin
      shear <= 24'h00_4000;
    end else begin
      shear <= access_write_data[23:0];
    end
  end

  // revision field, from tie cells that a metal-only change can swap
  revision_code u_revision_code (
    .kit   (revision_kit),
    .metal (revision_metal)
  );

  // read data
  always_comb begin
    access_read_data = 32'd0;
    case (access_address)
      ADDRESS_ID: access_read_data = ID_VALUE;
      ADDRESS_CONTROL: access_read_data[0] = start_pending;
      ADDRESS_STATUS: access_read_data[5:0] = {frame_error, range_error, 1'b0, lanes_busy, start_pending, stack_active};
      ADDRESS_STACK_PLANES: access_read_data[15:0] = stack_planes;
      ADDRESS_REVISION: access_read_data[11:0] = {revision_metal, 4'd0, revision_kit};
      ADDRESS_COUNTER + 8'd0: access_read_data = counter_value[0];
      ADDRESS_COUNTER + 8'd1: access_read_data = counter_value[1];
      ADDRESS_COUNTER + 8'd2: access_read_data = counter_value[2];
      ADDRESS_COUNTER + 8'd3: access_read_data = counter_value[3];
      {GEOMETRY_PAGE, CFG_GRID_SIZE}: access_read_data[19:0] = grid_size;
      {GEOMETRY_PAGE, CFG_U_START}: access_read_data[21:0] = u_start;
      {GEOMETRY_PAGE, CFG_U_COL_INC}: access_read_data[21:0] = u_col_inc;
      {GEOMETRY_PAGE, CFG_V_START}: access_read_data[23:0] = v_start;
      {GEOMETRY_PAGE, CFG_V_ROW_INC}: access_read_data[23:0] = v_row_inc;
      {GEOMETRY_PAGE, CFG_V_STEP_INC}: access_read_data[23:0] = v_step_inc;
      {GEOMETRY_PAGE, CFG_W_START}: access_read_data[15:0] = w_start;
      {GEOMETRY_PAGE, CFG_W_ROW_INC}: access_read_data[15:0] = w_row_inc;
      {GEOMETRY_PAGE, CFG_W_STEP_INC}: access_read_data[15:0] = w_step_inc;
      {GEOMETRY_PAGE, CFG_SHEAR}: access_read_data[23:0] = shear;
      default: access_read_data = 32'd0;
    endcase
  end

endmodule
