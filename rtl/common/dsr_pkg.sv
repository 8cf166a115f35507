package dsr_pkg;

  // interpolation fraction width, 6 to 10 accepted
  localparam int FRACTION_BITS = 10;

  // walker coordinates
  localparam int COORD_FRACTION = 16;
  localparam int U_WIDTH = 7 + COORD_FRACTION;
  localparam int V_WIDTH = 8 + COORD_FRACTION;
  localparam int W_WIDTH = COORD_FRACTION;

  // plane geometry
  localparam int ROWS_PER_PLANE = 64;
  localparam int BEATS_PER_ROW = 64;
  localparam int LANES = 4;
  localparam int BEATS_PER_SEGMENT = 16;

  // lane parameter addresses
  localparam logic [3:0] CFG_GRID_SIZE = 4'h0;
  localparam logic [3:0] CFG_U_START = 4'h1;
  localparam logic [3:0] CFG_U_COL_INC = 4'h2;
  localparam logic [3:0] CFG_V_START = 4'h3;
  localparam logic [3:0] CFG_V_ROW_INC = 4'h4;
  localparam logic [3:0] CFG_V_STEP_INC = 4'h5;
  localparam logic [3:0] CFG_W_START = 4'h6;
  localparam logic [3:0] CFG_W_ROW_INC = 4'h7;
  localparam logic [3:0] CFG_W_STEP_INC = 4'h8;
  localparam logic [3:0] CFG_SHEAR = 4'h9;

endpackage
