module dsr_lerp #(
  parameter int FRACTION_BITS = dsr_pkg::FRACTION_BITS
) (
  input  logic [15:0]              a,
  input  logic [15:0]              b,
  input  logic [FRACTION_BITS-1:0] f,
  output logic [15:0]              result
);

  localparam int F = FRACTION_BITS;
  localparam int WIDTH = 16 + F;

  // a*2^F + b*f - a*f is summed as a + sum of (f[j] ? b : a) << j, because
  // a*(2^F - f) = a*~f + a. that gives F + 1 rows and no negative term, where
  // b*f - a*f alone would take 2F + 1 rows and a correction constant
  function automatic int first_height(int column);
    int count;
    count = 0;
    for (int j = 0; j < F; j++) begin
      if (column >= j && column <= j + 15) begin
        count++;
      end
    end
    if (column <= 15) begin
      count++;
    end
    if (column <= F - 2) begin
      count++;
    end
    if (column == 0) begin
      count++;
    end
    return count;
  endfunction

  function automatic int stage_count();
    int tallest;
    int target;
    int count;
    tallest = 0;
    for (int column = 0; column < WIDTH; column++) begin
      if (first_height(column) > tallest) begin
        tallest = first_height(column);
      end
    end
    target = 2;
    count = 0;
    while (target < tallest) begin
      target = target * 3 / 2;
      count++;
    end
    return count;
  endfunction

  localparam int STAGES = stage_count();

  function automatic int stage_target(int stage);
    int target;
    target = 2;
    for (int step = stage + 1; step < STAGES; step++) begin
      target = target * 3 / 2;
    end
    return target;
  endfunction

  // dadda plan
  localparam int HEIGHT_TABLE = 0;
  localparam int FULL_TABLE = 1;
  localparam int HALF_TABLE = 2;
  localparam int OFFSET_TABLE = 3;
  localparam int STAGE_TABLE = 4;
  localparam int CELLS = (STAGES + 1) * WIDTH;

  function automatic int dadda_plan(int kind, int stage, int column);
    int height [CELLS];
    int full [CELLS];
    int half [CELLS];
    int carries;
    int excess;
    int here;
    int position;
    for (int c = 0; c < CELLS; c++) begin
      full[c] = 0;
      half[c] = 0;
    end
    for (int c = 0; c < WIDTH; c++) begin
      height[c] = first_height(c);
    end
    for (int s = 0; s < STAGES; s++) begin
      carries = 0;
      for (int c = 0; c < WIDTH; c++) begin
        here = s * WIDTH + c;
        excess = height[here] + carries - stage_target(s);
        full[here] = excess > 0 ? excess / 2 : 0;
        half[here] = excess > 0 ? excess % 2 : 0;
        height[here+WIDTH] = height[here] - 2 * full[here] - half[here] + carries;
        carries = full[here] + half[here];
      end
    end
    position = 0;
    for (int c = 0; c < column; c++) begin
      position += height[stage*WIDTH+c];
    end
    here = stage * WIDTH + column;
    case (kind)
      HEIGHT_TABLE: return height[here];
      FULL_TABLE: return full[here];
      HALF_TABLE: return half[here];
      OFFSET_TABLE: return position;
      default: return position + height[here];
    endcase
  endfunction

  function automatic int stage_bits(int stage);
    return dadda_plan(STAGE_TABLE, stage, WIDTH - 1);
  endfunction

  // partial products
  logic [15:0] select [F];

  for (genvar j = 0; j < F; j++) begin : row
    assign select[j] = f[j] ? b : a;
  end

  // the rounding term 2^(F-1) is spread as 1 + 1 + 2 + ... + 2^(F-2) over the low
  // columns, which keeps the tallest column at F + 1 and saves a stage for F = 8.
  // constants go first in a column so that the first counters absorb them
  logic [stage_bits(0)-1:0] initial_bits;

  for (genvar column = 0; column < WIDTH; column++) begin : initial_column
    localparam int BASE = dadda_plan(OFFSET_TABLE, 0, column);
    localparam int CONSTANTS = (column == 0 ? 2 : 0) + (column >= 1 && column <= F - 2 ? 1 : 0);
    localparam int A_BITS = column <= 15 ? 1 : 0;
    localparam int FIRST_ROW = column > 15 ? column - 15 : 0;

    for (genvar k = 0; k < CONSTANTS; k++) begin : constant_bit
      assign initial_bits[BASE+k] = 1'b1;
    end

    if (A_BITS == 1) begin : a_bit
      assign initial_bits[BASE+CONSTANTS] = a[column];
    end

    for (genvar j = FIRST_ROW; j < F && j <= column; j++) begin : row_bit
      assign initial_bits[BASE+CONSTANTS+A_BITS+j-FIRST_ROW] = select[j][column-j];
    end
  end

  // reduction
  // a column lists passed bits, then carries, then sums, so that the slowest
  // signals are the ones passed on again
  for (genvar stage = 0; stage < STAGES; stage++) begin : reduction
    logic [stage_bits(stage)-1:0] bits;
    logic [stage_bits(stage+1)-1:0] next;

    if (stage == 0) begin : from_rows
      assign bits = initial_bits;
    end else begin : from_stage
      assign bits = reduction[stage-1].next;
    end

    for (genvar column = 0; column < WIDTH; column++) begin : counter_column
      localparam int FULLS = dadda_plan(FULL_TABLE, stage, column);
      localparam int HALFS = dadda_plan(HALF_TABLE, stage, column);
      localparam int USED = 3 * FULLS + 2 * HALFS;
      localparam int PASSED = dadda_plan(HEIGHT_TABLE, stage, column) - USED;
      localparam int CARRIES_IN = column > 0 ? dadda_plan(FULL_TABLE, stage, column - 1) + dadda_plan(HALF_TABLE, stage, column - 1) : 0;
      localparam int BASE = dadda_plan(OFFSET_TABLE, stage, column);
      localparam int NEXT = dadda_plan(OFFSET_TABLE, stage + 1, column);
      localparam int SUMS = NEXT + PASSED + CARRIES_IN;
      localparam int LEFT = column < WIDTH - 1 ? column + 1 : column;
      localparam int LEFT_USED = 3 * dadda_plan(FULL_TABLE, stage, LEFT) + 2 * dadda_plan(HALF_TABLE, stage, LEFT);
      localparam int LEFT_CARRIES = dadda_plan(OFFSET_TABLE, stage + 1, LEFT) + dadda_plan(HEIGHT_TABLE, stage, LEFT) - LEFT_USED;

      for (genvar k = 0; k < PASSED; k++) begin : pass
        assign next[NEXT+k] = bits[BASE+USED+k];
      end

      // the sum is below 2^WIDTH, so the top carry is dropped
      for (genvar k = 0; k < FULLS; k++) begin : full_adder
        wire x = bits[BASE+3*k];
        wire y = bits[BASE+3*k+1];
        wire z = bits[BASE+3*k+2];
        assign next[SUMS+k] = x ^ y ^ z;
        if (column < WIDTH - 1) begin : carry
          assign next[LEFT_CARRIES+k] = (x & y) | (x & z) | (y & z);
        end
      end

      for (genvar k = 0; k < HALFS; k++) begin : half_adder
        wire x = bits[BASE+3*FULLS+2*k];
        wire y = bits[BASE+3*FULLS+2*k+1];
        assign next[SUMS+FULLS+k] = x ^ y;
        if (column < WIDTH - 1) begin : carry
          assign next[LEFT_CARRIES+FULLS+k] = x & y;
        end
      end
    end
  end

  // final adder operands
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] lower;

  for (genvar column = 0; column < WIDTH; column++) begin : operand
    localparam int BASE = dadda_plan(OFFSET_TABLE, STAGES, column);
    localparam int BITS = dadda_plan(HEIGHT_TABLE, STAGES, column);
    if (BITS == 2) begin : two
      assign upper[column] = reduction[STAGES-1].next[BASE];
      assign lower[column] = reduction[STAGES-1].next[BASE+1];
    end else if (BITS == 1) begin : one
      assign upper[column] = reduction[STAGES-1].next[BASE];
      assign lower[column] = 1'b0;
    end else begin : none
      assign upper[column] = 1'b0;
      assign lower[column] = 1'b0;
    end
  end

  // the carry tree uses transmit (x | y) in place of propagate (x ^ y), which gives
  // the same carries and keeps the slow xor2 of the library off the carry path
  logic [WIDTH-2:0] generate_bit;
  logic [WIDTH-2:1] transmit_bit;
  logic [WIDTH-1:F] half_sum;

  assign generate_bit = upper[WIDTH-2:0] & lower[WIDTH-2:0];
  assign transmit_bit = upper[WIDTH-2:1] | lower[WIDTH-2:1];
  assign half_sum = upper[WIDTH-1:F] ^ lower[WIDTH-1:F];

  // carry into column F
  function automatic int ceil_log2(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int LOW_LEVELS = ceil_log2(F);

  // node 0 of each level holds column 0 and needs no transmit
  for (genvar level = 0; level < LOW_LEVELS; level++) begin : low_level
    localparam int NODES = (F + (1 << level) - 1) >> level;
    logic [NODES-1:0] group_generate;
    logic [NODES-1:1] group_transmit;

    if (level == 0) begin : leaf
      assign group_generate = generate_bit[F-1:0];
      assign group_transmit = transmit_bit[F-1:1];
    end else begin : merge
      localparam int BELOW = (F + (1 << (level - 1)) - 1) >> (level - 1);
      for (genvar m = 0; m < NODES; m++) begin : node
        if (2 * m + 1 < BELOW) begin : pair
          assign group_generate[m] = low_level[level-1].group_generate[2*m+1] | (low_level[level-1].group_transmit[2*m+1] & low_level[level-1].group_generate[2*m]);
          if (m > 0) begin : transmit
            assign group_transmit[m] = low_level[level-1].group_transmit[2*m+1] & low_level[level-1].group_transmit[2*m];
          end
        end else begin : single
          assign group_generate[m] = low_level[level-1].group_generate[2*m];
          if (m > 0) begin : transmit
            assign group_transmit[m] = low_level[level-1].group_transmit[2*m];
          end
        end
      end
    end
  end

  wire low_carry = low_level[LOW_LEVELS-1].group_generate[1] | (low_level[LOW_LEVELS-1].group_transmit[1] & low_level[LOW_LEVELS-1].group_generate[0]);

  // kogge-stone over columns F to WIDTH-2
  localparam int HIGH = WIDTH - 1 - F;
  localparam int HIGH_LEVELS = ceil_log2(HIGH);

  for (genvar level = 0; level <= HIGH_LEVELS; level++) begin : high_level
    logic [HIGH-1:0] group_generate;
    logic [HIGH-1:0] group_transmit;

    if (level == 0) begin : leaf
      assign group_generate = generate_bit[WIDTH-2:F];
      assign group_transmit = transmit_bit[WIDTH-2:F];
    end else begin : merge
      localparam int DISTANCE = 1 << (level - 1);
      for (genvar r = 0; r < HIGH; r++) begin : node
        if (r >= DISTANCE) begin : pair
          assign group_generate[r] = high_level[level-1].group_generate[r] | (high_level[level-1].group_transmit[r] & high_level[level-1].group_generate[r-DISTANCE]);
          assign group_transmit[r] = high_level[level-1].group_transmit[r] & high_level[level-1].group_transmit[r-DISTANCE];
        end else begin : single
          assign group_generate[r] = high_level[level-1].group_generate[r];
          assign group_transmit[r] = high_level[level-1].group_transmit[r];
        end
      end
    end
  end

  // sum
  logic [HIGH:0] carry;

  assign carry[0] = low_carry;
  assign carry[HIGH:1] = high_level[HIGH_LEVELS].group_generate | (high_level[HIGH_LEVELS].group_transmit & {HIGH{low_carry}});
  assign result = half_sum ^ carry;

endmodule
