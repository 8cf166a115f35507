module dsr_geometry_setup
  import dsr_pkg::*;
(
  input  logic        clk,
  // rst_n also disables the assertions, which Verilator counts as a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        plane_begun,
  input  logic        plane_stack_first,
  input  logic        plane_stack_last,
  input  logic        slab_drained,
  input  logic        stack_begin,
  input  logic [19:0] grid_size,
  input  logic [21:0] u_start,
  input  logic [21:0] u_col_inc,
  input  logic [23:0] v_start,
  input  logic [23:0] v_row_inc,
  input  logic [23:0] v_step_inc,
  input  logic [15:0] w_start,
  input  logic [15:0] w_row_inc,
  input  logic [15:0] w_step_inc,
  input  logic [23:0] shear,
  output logic        cfg_valid,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_data,
  output logic        cfg_start,
  output logic        stack_active
);

  typedef enum logic [1:0] {
    SEQUENCE_IDLE,
    SEQUENCE_WRITE,
    SEQUENCE_START
  } sequence_state_t;

  sequence_state_t sequence_state;
  logic [3:0]      parameter_index;
  logic            slab_pending;
  logic            pending_stack_first;
  logic            slab_running;
  logic            stack_open;

  // slab sequencing
  logic slab_due;
  logic start_real;
  logic start_empty;
  logic load_last;

  assign slab_due = sequence_state == SEQUENCE_IDLE && slab_pending && !slab_running;
  assign start_real = slab_due && !pending_stack_first;
  assign start_empty = sequence_state == SEQUENCE_START;
  assign load_last = parameter_index == CFG_SHEAR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_state <= SEQUENCE_IDLE;
      parameter_index <= 4'd0;
    end else begin
      unique case (sequence_state)
        SEQUENCE_IDLE: begin
          if (slab_due && pending_stack_first) begin
            sequence_state <= SEQUENCE_WRITE;
          end
          parameter_index <= 4'd0;
        end
        SEQUENCE_WRITE: begin
          if (load_last) begin
            sequence_state <= SEQUENCE_START;
          end
          parameter_index <= parameter_index + 4'd1;
        end
        SEQUENCE_START: begin
          sequence_state <= SEQUENCE_IDLE;
          parameter_index <= 4'd0;
        end
        default: begin
          sequence_state <= SEQUENCE_IDLE;
          parameter_index <= 4'd0;
        end
      endcase
    end
  end

  // one plane waits at most, because its lanes give no credit for the next
  // plane before its slab has started
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (plane_begun),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_stack_first <= 1'b0;
    end else begin
      pending_stack_first <= plane_stack_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slab_pending <= 1'b0;
      slab_running <= 1'b0;
      stack_open <= 1'b0;
      stack_active <= 1'b0;
    end else begin
      slab_pending <= plane_begun || slab_pending && !start_real && !start_empty;
      slab_running <= start_real || slab_running && !slab_drained;
      stack_open <= (stack_open || plane_begun && plane_stack_first) && !(plane_begun && plane_stack_last);
      stack_active <= stack_open || slab_pending || slab_running || sequence_state != SEQUENCE_IDLE;
    end
  end

  // The geometry in force when a stack begins is kept for that stack, as
  // STACK_PLANES is, and the lanes are loaded from this copy. A register write
  // while the stack runs therefore takes effect at the next stack.
  logic        geometry_clk;
  logic [19:0] stack_grid_size;
  logic [21:0] stack_u_start;
  logic [21:0] stack_u_col_inc;
  logic [23:0] stack_v_start;
  logic [23:0] stack_v_row_inc;
  logic [23:0] stack_v_step_inc;
  logic [15:0] stack_w_start;
  logic [15:0] stack_w_row_inc;
  logic [15:0] stack_w_step_inc;
  logic [23:0] stack_shear;

  clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (stack_begin),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    stack_grid_size <= grid_size;
    stack_u_start <= u_start;
    stack_u_col_inc <= u_col_inc;
    stack_v_start <= v_start;
    stack_v_row_inc <= v_row_inc;
    stack_v_step_inc <= v_step_inc;
    stack_w_start <= w_start;
    stack_w_row_inc <= w_row_inc;
    stack_w_step_inc <= w_step_inc;
    stack_shear <= shear;
  end

  // lane parameter bus
  logic [23:0] parameter_value;

  always_comb begin
    unique case (parameter_index)
      CFG_GRID_SIZE: parameter_value = 24'(stack_grid_size);
      CFG_U_START: parameter_value = 24'(stack_u_start);
      CFG_U_COL_INC: parameter_value = 24'(stack_u_col_inc);
      CFG_V_START: parameter_value = 24'(stack_v_start);
      CFG_V_ROW_INC: parameter_value = 24'(stack_v_row_inc);
      CFG_V_STEP_INC: parameter_value = 24'(stack_v_step_inc);
      CFG_W_START: parameter_value = 24'(stack_w_start);
      CFG_W_ROW_INC: parameter_value = 24'(stack_w_row_inc);
      CFG_W_STEP_INC: parameter_value = 24'(stack_w_step_inc);
      CFG_SHEAR: parameter_value = 24'(stack_shear);
      default: parameter_value = 24'd0;
    endcase
  end

  logic parameter_write;
  logic bus_clk;

  assign parameter_write = sequence_state == SEQUENCE_WRITE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_start <= 1'b0;
    end else begin
      cfg_valid <= parameter_write;
      cfg_start <= start_real || start_empty;
    end
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (parameter_write || start_real || start_empty),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  // cfg_data[0] marks the empty slab of a stack's first plane, and no
  // parameter is wider than 24 bits
  logic [23:0] bus_data;

  always_ff @(posedge bus_clk) begin
    cfg_addr <= parameter_index;
    bus_data <= parameter_write ? parameter_value : {23'd0, start_empty};
  end

  assign cfg_data = {8'd0, bus_data};

  // checks
  one_plane_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    plane_begun |-> !slab_pending || start_real || start_empty);

  drained_slab_was_running: assert property (@(posedge clk) disable iff (!rst_n)
    slab_drained |-> slab_running);

endmodule
