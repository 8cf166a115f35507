module dsr_gather_scheduler
  import dsr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     cfg_start,
  input  logic                     slab_empty,
  input  logic                     vox_ready,
  input  logic                     walk_valid,
  input  logic                     walk_last,
  input  logic [6:0]               walk_u_int,
  input  logic [7:0]               walk_v_int,
  input  logic [FRACTION_BITS-1:0] walk_fu,
  input  logic [FRACTION_BITS-1:0] walk_fv,
  input  logic [FRACTION_BITS-1:0] walk_fw,
  output logic                     walk_take,
  input  logic [1:0]               written_plane,
  input  logic [6:0]               written_rows,
  output logic [1:0]               slab_tag,
  output logic [6:0]               consumed_rows,
  output logic [3:0]               bank_read_enable,
  output logic [9:0]               bank_read_address_even,
  output logic [9:0]               bank_read_address_odd,
  output logic                     issue_valid,
  output logic                     issue_zero,
  output logic                     issue_straddle_first,
  output logic                     issue_straddle_second,
  output logic                     issue_clamp,
  output logic                     issue_first_plane_parity,
  output logic                     issue_row_parity,
  output logic [FRACTION_BITS-1:0] issue_fu,
  output logic [FRACTION_BITS-1:0] issue_fv,
  output logic [FRACTION_BITS-1:0] issue_fw,
  output logic                     issue_last
);

  localparam logic [6:0] SLAB_ENDED = 7'(ROWS_PER_PLANE);

  // voxel classes
  logic [5:0] row;
  logic       row_in_range;
  logic       row_in_order;
  logic       zero_voxel;
  logic       clamp;
  logic       straddle;

  assign row = walk_v_int[5:0];
  assign row_in_range = walk_v_int[7:6] == 2'b00 && row != 6'd63;
  assign row_in_order = {1'b0, row} >= consumed_rows;
  assign zero_voxel = !(row_in_range && row_in_order);
  assign clamp = walk_u_int >= 7'd63;
  assign straddle = walk_u_int[0] && !clamp;

  // rule 1 asks about plane s, which is being written while the writer's tag
  // equals the slab's, has ended when it is one ahead, and has not begun
  // when it is one behind
  logic plane_ready;

  always_comb begin
    unique case (written_plane - slab_tag)
      2'd0: plane_ready = written_rows >= {1'b0, row} + 7'd2;
      2'd1: plane_ready = 1'b1;
      default: plane_ready = 1'b0;
    endcase
  end

  // issue slot, a registered first read of a straddle makes the next slot its
  // second read whatever vox_ready does
  logic       first_slot;
  logic       slot;
  logic       gather;
  logic [4:0] word;

  assign first_slot = walk_valid && !issue_straddle_first && vox_ready && (zero_voxel || plane_ready);
  assign slot = first_slot || issue_straddle_first;
  assign gather = issue_straddle_first || first_slot && !zero_voxel;
  assign walk_take = issue_straddle_first || first_slot && (zero_voxel || !straddle);

  // bank addresses, row v_int and v_int+1 lie in banks of opposite row parity
  assign word = clamp ? 5'd31 : walk_u_int[5:1] + {4'd0, issue_straddle_first};
  assign bank_read_address_odd = {row[5:1], word};
  assign bank_read_address_even = {row[5:1] + {4'd0, row[0]}, word};
  assign bank_read_enable = {4{gather}};

  // slab and consumed-row watermark
  logic slab_clk;

  clock_gate u_slab_gate (
    .clk         (clk),
    .enable      (cfg_start || walk_take && walk_last || first_slot && !zero_voxel),
    .test_enable (scan_en),
    .gated_clk   (slab_clk)
  );

  // after reset slab -1 counts as ended
  always_ff @(posedge slab_clk or negedge rst_n) begin
    if (!rst_n) begin
      slab_tag <= 2'd3;
      consumed_rows <= SLAB_ENDED;
    end else if (cfg_start) begin
      slab_tag <= slab_tag + 2'd1;
      consumed_rows <= slab_empty ? SLAB_ENDED : 7'd0;
    end else if (walk_take && walk_last) begin
      consumed_rows <= SLAB_ENDED;
    end else begin
      consumed_rows <= {1'b0, row};
    end
  end

  // issue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_zero <= 1'b0;
      issue_straddle_first <= 1'b0;
      issue_straddle_second <= 1'b0;
      issue_clamp <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= slot;
      issue_zero <= first_slot && zero_voxel;
      issue_straddle_first <= first_slot && !zero_voxel && straddle;
      issue_straddle_second <= issue_straddle_first;
      issue_clamp <= first_slot && !zero_voxel && clamp;
      issue_last <= walk_take && walk_last;
    end
  end

  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (slot),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_first_plane_parity <= !slab_tag[0];
    issue_row_parity <= row[0];
    issue_fu <= walk_fu;
    issue_fv <= walk_fv;
    issue_fw <= walk_fw;
  end

endmodule
