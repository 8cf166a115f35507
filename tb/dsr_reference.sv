package dsr_reference;

  import dsr_pkg::FRACTION_BITS;

  localparam int LANES = 4;
  localparam int PLANE_ROWS = 64;
  localparam int ROW_BEATS = 64;
  localparam int LANE_COLUMNS = 64;
  localparam int SEGMENT_BEATS = 16;

  localparam logic [31:0] IDENTIFIER = 32'h4453_5201;

  // register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_STACK_PLANES = 8'h03;
  localparam logic [7:0] ADDR_PLANE_COUNT = 8'h08;
  localparam logic [7:0] ADDR_SHORT_PLANE_COUNT = 8'h09;
  localparam logic [7:0] ADDR_DROPPED_BEAT_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_VOXEL_WORD_COUNT = 8'h0B;
  localparam logic [7:0] ADDR_GRID_SIZE = 8'h10;
  localparam logic [7:0] ADDR_U_START = 8'h11;
  localparam logic [7:0] ADDR_U_COL_INC = 8'h12;
  localparam logic [7:0] ADDR_V_START = 8'h13;
  localparam logic [7:0] ADDR_V_ROW_INC = 8'h14;
  localparam logic [7:0] ADDR_V_STEP_INC = 8'h15;
  localparam logic [7:0] ADDR_W_START = 8'h16;
  localparam logic [7:0] ADDR_W_ROW_INC = 8'h17;
  localparam logic [7:0] ADDR_W_STEP_INC = 8'h18;
  localparam logic [7:0] ADDR_SHEAR = 8'h19;

  // status bits
  localparam int STACK_ACTIVE = 0;
  localparam int START_PENDING = 1;
  localparam int LANES_BUSY = 2;
  localparam int RANGE_ERROR = 4;
  localparam int FRAME_ERROR = 5;

  typedef struct packed {
    logic [31:0] grid_size;
    logic [31:0] u_start;
    logic [31:0] u_col_inc;
    logic [31:0] v_start;
    logic [31:0] v_row_inc;
    logic [31:0] v_step_inc;
    logic [31:0] w_start;
    logic [31:0] w_row_inc;
    logic [31:0] w_step_inc;
    logic [31:0] shear;
    logic [31:0] stack_planes;
  } settings_t;

  // one output word of a slab
  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  known;
    logic        last;
    logic        zero;
    logic [31:0] slab;
    logic [31:0] index;
  } word_t;

  // row and plane fractions of one (k, m) of the walk
  typedef struct packed {
    logic        zero;
    logic [7:0]  row;
    logic [9:0]  fv;
    logic [9:0]  fw;
  } position_t;

  function automatic settings_t reset_settings();
    settings_t s;
    s.grid_size = 32'h0000_243F;
    s.u_start = 32'h0000_8000;
    s.u_col_inc = 32'h0001_0000;
    s.v_start = 32'h0000_4CCD;
    s.v_row_inc = 32'h0001_999A;
    s.v_step_inc = 32'h0;
    s.w_start = 32'h0000_199A;
    s.w_row_inc = 32'h0000_599A;
    s.w_step_inc = 32'h0;
    s.shear = 32'h0000_4000;
    s.stack_planes = 32'h0000_0040;
    return s;
  endfunction

  // readable bits of every register
  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      ADDR_ID, ADDR_PLANE_COUNT, ADDR_SHORT_PLANE_COUNT,
      ADDR_DROPPED_BEAT_COUNT, ADDR_VOXEL_WORD_COUNT: return 32'hFFFF_FFFF;
      ADDR_CONTROL: return 32'h0000_0001;
      ADDR_STATUS: return 32'h0000_0037;
      ADDR_STACK_PLANES: return 32'h0000_FFFF;
      ADDR_GRID_SIZE: return 32'h000F_FFFF;
      ADDR_U_START, ADDR_U_COL_INC: return 32'h003F_FFFF;
      ADDR_V_START, ADDR_V_ROW_INC, ADDR_V_STEP_INC, ADDR_SHEAR: return 32'h00FF_FFFF;
      ADDR_W_START, ADDR_W_ROW_INC, ADDR_W_STEP_INC: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_geometry(logic [7:0] address);
    return address == ADDR_STACK_PLANES || (address >= ADDR_GRID_SIZE && address <= ADDR_SHEAR);
  endfunction

  function automatic logic [31:0] get_setting(settings_t s, logic [7:0] address);
    case (address)
      ADDR_STACK_PLANES: return s.stack_planes;
      ADDR_GRID_SIZE: return s.grid_size;
      ADDR_U_START: return s.u_start;
      ADDR_U_COL_INC: return s.u_col_inc;
      ADDR_V_START: return s.v_start;
      ADDR_V_ROW_INC: return s.v_row_inc;
      ADDR_V_STEP_INC: return s.v_step_inc;
      ADDR_W_START: return s.w_start;
      ADDR_W_ROW_INC: return s.w_row_inc;
      ADDR_W_STEP_INC: return s.w_step_inc;
      ADDR_SHEAR: return s.shear;
      default: return 32'h0;
    endcase
  endfunction

  function automatic settings_t set_setting(settings_t s, logic [7:0] address, logic [31:0] value);
    settings_t r = s;
    logic [31:0] v = value & register_mask(address);
    case (address)
      ADDR_STACK_PLANES: r.stack_planes = v;
      ADDR_GRID_SIZE: r.grid_size = v;
      ADDR_U_START: r.u_start = v;
      ADDR_U_COL_INC: r.u_col_inc = v;
      ADDR_V_START: r.v_start = v;
      ADDR_V_ROW_INC: r.v_row_inc = v;
      ADDR_V_STEP_INC: r.v_step_inc = v;
      ADDR_W_START: r.w_start = v;
      ADDR_W_ROW_INC: r.w_row_inc = v;
      ADDR_W_STEP_INC: r.w_step_inc = v;
      ADDR_SHEAR: r.shear = v;
      default: ;
    endcase
    return r;
  endfunction

  function automatic int grid_columns(settings_t s);
    return int'(s.grid_size[7:0]) + 1;
  endfunction

  function automatic int grid_rows(settings_t s);
    return int'(s.grid_size[15:8]) + 1;
  endfunction

  function automatic int grid_steps(settings_t s);
    return int'(s.grid_size[19:16]) + 1;
  endfunction

  function automatic int slab_words(settings_t s);
    return grid_columns(s) * grid_rows(s) * grid_steps(s);
  endfunction

  function automatic int unsigned lerp(int unsigned a, int unsigned b, int unsigned f);
    return (a * ((1 << FRACTION_BITS) - f) + b * f + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS;
  endfunction

  function automatic logic [9:0] top_fraction(logic [15:0] fraction);
    return 10'(fraction >> (16 - FRACTION_BITS));
  endfunction

  // walker step with the plane wrap
  function automatic void step(inout logic [23:0] v, inout logic [15:0] w,
                               input logic [23:0] dv, input logic [15:0] dw,
                               input logic [23:0] shear);
    logic [16:0] w_sum = {1'b0, w} + {1'b0, dw};
    logic [23:0] v_sum = v + dv;
    if (w_sum[16]) v_sum = v_sum + shear;
    v = v_sum;
    w = w_sum[15:0];
  endfunction

  // column taps of every i of a row of the walk
  function automatic void column_walk(settings_t s, output int unsigned column[], output int unsigned fu[]);
    int count = grid_columns(s);
    logic [22:0] u = {1'b0, s.u_start[21:0]};
    logic [23:0] u_next;
    column = new[count];
    fu = new[count];
    for (int i = 0; i < count; i++) begin
      column[i] = (u[22:16] >= 63) ? 63 : u[22:16];
      fu[i] = top_fraction(u[15:0]);
      u_next = {1'b0, u} + {2'b0, s.u_col_inc[21:0]};
      u = (u_next >= 24'h40_0000) ? 23'h40_0000 : u_next[22:0];
    end
  endfunction

  // row, fractions and row rules of every (k, m) of the walk
  function automatic void row_walk(settings_t s, output position_t position[]);
    int rows = grid_rows(s);
    int steps = grid_steps(s);
    int highest = -1;
    int n = 0;
    logic [23:0] v_row = s.v_start[23:0];
    logic [15:0] w_row = s.w_start[15:0];
    logic [23:0] v;
    logic [15:0] w;
    int v_int;
    position = new[rows * steps];
    for (int k = 0; k < rows; k++) begin
      v = v_row;
      w = w_row;
      for (int m = 0; m < steps; m++) begin
        v_int = int'($signed(v[23:16]));
        position[n] = '0;
        position[n].fv = top_fraction(v[15:0]);
        position[n].fw = top_fraction(w);
        if (v_int < 0 || v_int > PLANE_ROWS - 2 || v_int < highest) begin
          position[n].zero = 1'b1;
        end else begin
          highest = v_int;
          position[n].row = 8'(v_int);
        end
        n++;
        step(v, w, s.v_step_inc[23:0], s.w_step_inc[15:0], s.shear[23:0]);
      end
      step(v_row, w_row, s.v_row_inc[23:0], s.w_row_inc[15:0], s.shear[23:0]);
    end
  endfunction

  class dsr_model;

    settings_t registers;
    settings_t active;

    // framing in the top
    bit start_pending;
    bit stack_open;
    int planes_left;
    bit plane_open;
    bit plane_done;
    bit synchronized;
    int row;
    int beat;
    int stack_plane;
    int lane_plane;
    int slab_number;

    // status and counters
    int unsigned plane_count;
    int unsigned short_plane_count;
    int unsigned dropped_beat_count;
    bit range_error;
    bit frame_error;

    // slab buffer of every lane, indexed by slot()
    logic [15:0] pixel[];
    bit known[];
    bit row_written[];
    logic [15:0] segment[];
    int segment_beats[];

    word_t expected[$];

    function new();
      pixel = new[LANES * 2 * PLANE_ROWS * LANE_COLUMNS];
      known = new[LANES * 2 * PLANE_ROWS * LANE_COLUMNS];
      row_written = new[LANES * PLANE_ROWS];
      segment = new[LANES * LANE_COLUMNS];
      segment_beats = new[LANES];
      slab_number = 0;
      forget_buffer();
      core_reset_state();
    endfunction

    // lane, bank parity, row and lane column
    static function int slot(int lane, int parity, int row, int column);
      return ((lane * 2 + parity) * PLANE_ROWS + row) * LANE_COLUMNS + column;
    endfunction

    function void forget_buffer();
      foreach (known[i]) begin
        known[i] = 1'b0;
        pixel[i] = 16'h0;
      end
    endfunction

    function void core_reset_state();
      registers = reset_settings();
      active = registers;
      start_pending = 1'b0;
      stack_open = 1'b0;
      planes_left = 0;
      plane_open = 1'b0;
      plane_done = 1'b0;
      synchronized = 1'b0;
      row = 0;
      beat = 0;
      stack_plane = 0;
      lane_plane = -1;
      plane_count = 0;
      short_plane_count = 0;
      dropped_beat_count = 0;
      range_error = 1'b0;
      frame_error = 1'b0;
      foreach (segment_beats[l]) segment_beats[l] = 0;
      foreach (row_written[i]) row_written[i] = 1'b0;
    endfunction

    // the words of a slab cut by a core reset use only rows already written
    function void core_reset();
      if (plane_open && !plane_done && stack_plane > 0) begin
        foreach (row_written[i])
          if (!row_written[i])
            for (int c = 0; c < LANE_COLUMNS; c++)
              known[slot(i / PLANE_ROWS, lane_plane % 2, i % PLANE_ROWS, c)] = 1'b0;
        finish_slab();
      end
      forget_buffer();
      core_reset_state();
    endfunction

    function void write_register(logic [7:0] address, logic [31:0] value);
      case (address)
        ADDR_CONTROL: if (value[0]) start_pending = 1'b1;
        ADDR_STATUS: begin
          if (value[RANGE_ERROR]) range_error = 1'b0;
          if (value[FRAME_ERROR]) frame_error = 1'b0;
        end
        ADDR_PLANE_COUNT: plane_count = 0;
        ADDR_SHORT_PLANE_COUNT: short_plane_count = 0;
        ADDR_DROPPED_BEAT_COUNT: dropped_beat_count = 0;
        default: if (is_geometry(address)) registers = set_setting(registers, address, value);
      endcase
    endfunction

    function int pending_words();
      return expected.size();
    endfunction

    // one camera beat that the block accepted
    function void camera_beat(bit first, logic [63:0] data);
      if (first) begin
        if (plane_open && !plane_done) close_short();
        plane_open = 1'b0;
        plane_done = 1'b0;
        synchronized = 1'b1;
        if (!stack_open && start_pending) begin
          start_pending = 1'b0;
          stack_open = 1'b1;
          active = registers;
          planes_left = (registers.stack_planes[15:0] == 0) ? 1 : int'(registers.stack_planes[15:0]);
          stack_plane = -1;
        end
        if (stack_open) begin
          plane_open = 1'b1;
          row = 0;
          beat = 0;
          stack_plane++;
          lane_plane++;
          plane_count++;
          foreach (segment_beats[l]) segment_beats[l] = 0;
          foreach (row_written[i]) row_written[i] = 1'b0;
        end
      end
      if (!synchronized || !plane_open) return;
      if (plane_done) begin
        dropped_beat_count++;
        frame_error = 1'b1;
        return;
      end
      take_beat(data);
    endfunction

    function void take_beat(logic [63:0] data);
      int lane = beat / SEGMENT_BEATS;
      int column = (beat % SEGMENT_BEATS) * 4;
      for (int j = 0; j < 4; j++) segment[lane * LANE_COLUMNS + column + j] = data[16 * j +: 16];
      segment_beats[lane]++;
      if (segment_beats[lane] == SEGMENT_BEATS) begin
        for (int c = 0; c < LANE_COLUMNS; c++) begin
          pixel[slot(lane, lane_plane % 2, row, c)] = segment[lane * LANE_COLUMNS + c];
          known[slot(lane, lane_plane % 2, row, c)] = 1'b1;
        end
        row_written[lane * PLANE_ROWS + row] = 1'b1;
        segment_beats[lane] = 0;
      end
      beat++;
      if (beat == ROW_BEATS) begin
        beat = 0;
        row++;
        if (row == PLANE_ROWS) finish_plane();
      end
    endfunction

    // an early cam_first: the banks keep what they held where no row came
    function void close_short();
      int lane = beat / SEGMENT_BEATS;
      short_plane_count++;
      frame_error = 1'b1;
      if (beat % SEGMENT_BEATS != 0)
        for (int c = 0; c < (beat % SEGMENT_BEATS) * 4; c++) known[slot(lane, lane_plane % 2, row, c)] = 1'b0;
      finish_plane();
    endfunction

    function void finish_plane();
      plane_done = 1'b1;
      if (stack_plane > 0) finish_slab();
      planes_left--;
      if (planes_left == 0) stack_open = 1'b0;
    endfunction

    function void finish_slab();
      int unsigned column[];
      int unsigned fu[];
      position_t position[];
      int count;
      int n = 0;
      int first_plane = (lane_plane + 1) % 2;
      int second_plane = lane_plane % 2;
      word_t word;
      bit defined;
      slab_number++;
      column_walk(active, column, fu);
      row_walk(active, position);
      count = slab_words(active);
      foreach (position[p]) begin
        for (int i = 0; i < column.size(); i++) begin
          word = '0;
          word.slab = slab_number;
          word.index = n;
          word.last = (n == count - 1);
          word.zero = position[p].zero;
          if (position[p].zero) begin
            range_error = 1'b1;
            word.known = 4'hF;
          end else begin
            for (int l = 0; l < LANES; l++) begin
              word.data[16 * l +: 16] = voxel(l, first_plane, second_plane, column[i], position[p].row,
                                              fu[i], position[p].fv, position[p].fw, defined);
              word.known[l] = defined;
            end
          end
          expected.push_back(word);
          n++;
        end
      end
    endfunction

    function logic [15:0] voxel(int lane, int first_plane, int second_plane, int c0, int r0,
                                int unsigned fu, int unsigned fv, int unsigned fw, output bit defined);
      int c1 = (c0 >= 63) ? 63 : c0 + 1;
      int unsigned x [2][2];
      int unsigned y [2];
      int plane [2];
      plane[0] = first_plane;
      plane[1] = second_plane;
      defined = 1'b1;
      for (int a = 0; a < 2; a++) begin
        for (int r = 0; r < 2; r++) begin
          defined &= known[slot(lane, plane[a], r0 + r, c0)] && known[slot(lane, plane[a], r0 + r, c1)];
          x[a][r] = lerp(pixel[slot(lane, plane[a], r0 + r, c0)], pixel[slot(lane, plane[a], r0 + r, c1)], fu);
        end
        y[a] = lerp(x[a][0], x[a][1], fv);
      end
      return 16'(lerp(y[0], y[1], fw));
    endfunction

  endclass

endpackage
