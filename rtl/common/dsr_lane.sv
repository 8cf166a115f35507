module dsr_lane
  import dsr_pkg::*;
(
  input  logic        clk,
  // the assertions' disable counts as a synchronous use of rst_n in Verilator
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data,
  input  logic        pix_first,
  input  logic        pix_close,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  // no lane parameter uses bits 31:24
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_start,
  output logic        vox_valid,
  input  logic        vox_ready,
  output logic [15:0] vox_data,
  output logic        vox_last,
  output logic        stat_busy,
  output logic        stat_error
);

  assign scan_out = 2'b00;

  // pixel input registers
  logic        pix_valid_q;
  logic        pix_close_q;
  logic        pix_first_q;
  logic [63:0] pix_data_q;
  logic        pix_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid_q <= 1'b0;
      pix_close_q <= 1'b0;
      pix_first_q <= 1'b0;
    end else begin
      pix_valid_q <= pix_valid;
      pix_close_q <= pix_close;
      pix_first_q <= pix_first;
    end
  end

  clock_gate u_pix_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_en),
    .gated_clk   (pix_clk)
  );

  always_ff @(posedge pix_clk) begin
    pix_data_q <= pix_data;
  end

  // parameter input registers
  logic        cfg_valid_q;
  logic        cfg_start_q;
  logic [3:0]  cfg_addr_q;
  logic [23:0] cfg_data_q;
  logic        cfg_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_start_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_start_q <= cfg_start;
    end
  end

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_valid || cfg_start),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data[23:0];
  end

  // voxel credit input register
  logic vox_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vox_ready_q <= 1'b0;
    end else begin
      vox_ready_q <= vox_ready;
    end
  end

  // plane writer
  logic [1:0]  written_plane;
  logic [6:0]  written_rows;
  logic [1:0]  slab_tag;
  logic [6:0]  consumed_rows;
  logic [3:0]  bank_write_enable;
  logic [9:0]  bank_write_address;
  logic [31:0] bank_write_data;

  dsr_plane_writer u_plane_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pix_valid          (pix_valid_q),
    .pix_first          (pix_first_q),
    .pix_close          (pix_close_q),
    .pix_data           (pix_data_q),
    .slab_tag           (slab_tag),
    .consumed_rows      (consumed_rows),
    .pix_credit         (pix_ready),
    .written_plane      (written_plane),
    .written_rows       (written_rows),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // walker
  logic                     walk_valid;
  logic                     walk_last;
  logic                     walk_take;
  logic [6:0]               walk_u_int;
  logic [7:0]               walk_v_int;
  logic [FRACTION_BITS-1:0] walk_fu;
  logic [FRACTION_BITS-1:0] walk_fv;
  logic [FRACTION_BITS-1:0] walk_fw;

  dsr_walker u_walker (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cfg_valid  (cfg_valid_q),
    .cfg_addr   (cfg_addr_q),
    .cfg_data   (cfg_data_q),
    .cfg_start  (cfg_start_q),
    .walk_take  (walk_take),
    .walk_valid (walk_valid),
    .walk_last  (walk_last),
    .walk_u_int (walk_u_int),
    .walk_v_int (walk_v_int),
    .walk_fu    (walk_fu),
    .walk_fv    (walk_fv),
    .walk_fw    (walk_fw)
  );

  // gather scheduler
  logic [3:0]               bank_read_enable;
  logic [9:0]               bank_read_address_even;
  logic [9:0]               bank_read_address_odd;
  logic                     issue_valid;
  logic                     issue_zero;
  logic                     issue_straddle_first;
  logic                     issue_straddle_second;
  logic                     issue_clamp;
  logic                     issue_first_plane_parity;
  logic                     issue_row_parity;
  logic [FRACTION_BITS-1:0] issue_fu;
  logic [FRACTION_BITS-1:0] issue_fv;
  logic [FRACTION_BITS-1:0] issue_fw;
  logic                     issue_last;

  dsr_gather_scheduler u_gather_scheduler (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .cfg_start                (cfg_start_q),
    .slab_empty               (cfg_data_q[0]),
    .vox_ready                (vox_ready_q),
    .walk_valid               (walk_valid),
    .walk_last                (walk_last),
    .walk_u_int               (walk_u_int),
    .walk_v_int               (walk_v_int),
    .walk_fu                  (walk_fu),
    .walk_fv                  (walk_fv),
    .walk_fw                  (walk_fw),
    .walk_take                (walk_take),
    .written_plane            (written_plane),
    .written_rows             (written_rows),
    .slab_tag                 (slab_tag),
    .consumed_rows            (consumed_rows),
    .bank_read_enable         (bank_read_enable),
    .bank_read_address_even   (bank_read_address_even),
    .bank_read_address_odd    (bank_read_address_odd),
    .issue_valid              (issue_valid),
    .issue_zero               (issue_zero),
    .issue_straddle_first     (issue_straddle_first),
    .issue_straddle_second    (issue_straddle_second),
    .issue_clamp              (issue_clamp),
    .issue_first_plane_parity (issue_first_plane_parity),
    .issue_row_parity         (issue_row_parity),
    .issue_fu                 (issue_fu),
    .issue_fv                 (issue_fv),
    .issue_fw                 (issue_fw),
    .issue_last               (issue_last)
  );

  // slab buffer, bank b holds rows of parity b[0] of planes of parity b[1]
  logic [9:0]  bank_read_address [4];
  logic [31:0] bank_read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_read_address[bank] = bank % 2 == 0 ? bank_read_address_even : bank_read_address_odd;
  end

  slab_bank u_bank0 (
    .clk           (clk),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0])
  );

  slab_bank u_bank1 (
    .clk           (clk),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1])
  );

  slab_bank u_bank2 (
    .clk           (clk),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2])
  );

  slab_bank u_bank3 (
    .clk           (clk),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3])
  );

  // tap aligner
  logic                     taps_valid;
  logic                     taps_zero;
  logic                     taps_last;
  logic [FRACTION_BITS-1:0] taps_fu;
  logic [FRACTION_BITS-1:0] taps_fv;
  logic [FRACTION_BITS-1:0] taps_fw;
  logic [15:0]              tap_p0_r0_c0;
  logic [15:0]              tap_p0_r0_c1;
  logic [15:0]              tap_p0_r1_c0;
  logic [15:0]              tap_p0_r1_c1;
  logic [15:0]              tap_p1_r0_c0;
  logic [15:0]              tap_p1_r0_c1;
  logic [15:0]              tap_p1_r1_c0;
  logic [15:0]              tap_p1_r1_c1;

  dsr_tap_aligner u_tap_aligner (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .issue_valid              (issue_valid),
    .issue_zero               (issue_zero),
    .issue_straddle_first     (issue_straddle_first),
    .issue_straddle_second    (issue_straddle_second),
    .issue_clamp              (issue_clamp),
    .issue_first_plane_parity (issue_first_plane_parity),
    .issue_row_parity         (issue_row_parity),
    .issue_fu                 (issue_fu),
    .issue_fv                 (issue_fv),
    .issue_fw                 (issue_fw),
    .issue_last               (issue_last),
    .bank_read_data_0         (bank_read_data[0]),
    .bank_read_data_1         (bank_read_data[1]),
    .bank_read_data_2         (bank_read_data[2]),
    .bank_read_data_3         (bank_read_data[3]),
    .taps_valid               (taps_valid),
    .taps_zero                (taps_zero),
    .taps_last                (taps_last),
    .taps_fu                  (taps_fu),
    .taps_fv                  (taps_fv),
    .taps_fw                  (taps_fw),
    .tap_p0_r0_c0             (tap_p0_r0_c0),
    .tap_p0_r0_c1             (tap_p0_r0_c1),
    .tap_p0_r1_c0             (tap_p0_r1_c0),
    .tap_p0_r1_c1             (tap_p0_r1_c1),
    .tap_p1_r0_c0             (tap_p1_r0_c0),
    .tap_p1_r0_c1             (tap_p1_r0_c1),
    .tap_p1_r1_c0             (tap_p1_r1_c0),
    .tap_p1_r1_c1             (tap_p1_r1_c1)
  );

  // interpolator
  logic        voxel_valid;
  logic [15:0] voxel_data;
  logic        voxel_last;

  dsr_interpolator u_interpolator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .taps_valid   (taps_valid),
    .taps_zero    (taps_zero),
    .taps_last    (taps_last),
    .taps_fu      (taps_fu),
    .taps_fv      (taps_fv),
    .taps_fw      (taps_fw),
    .tap_p0_r0_c0 (tap_p0_r0_c0),
    .tap_p0_r0_c1 (tap_p0_r0_c1),
    .tap_p0_r1_c0 (tap_p0_r1_c0),
    .tap_p0_r1_c1 (tap_p0_r1_c1),
    .tap_p1_r0_c0 (tap_p1_r0_c0),
    .tap_p1_r0_c1 (tap_p1_r0_c1),
    .tap_p1_r1_c0 (tap_p1_r1_c0),
    .tap_p1_r1_c1 (tap_p1_r1_c1),
    .voxel_valid  (voxel_valid),
    .voxel_data   (voxel_data),
    .voxel_last   (voxel_last)
  );

  // voxel output registers, edge 6 from issue
  logic vox_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vox_valid <= 1'b0;
      vox_last <= 1'b0;
    end else begin
      vox_valid <= voxel_valid;
      vox_last <= voxel_valid && voxel_last;
    end
  end

  clock_gate u_vox_gate (
    .clk         (clk),
    .enable      (voxel_valid),
    .test_enable (scan_en),
    .gated_clk   (vox_clk)
  );

  always_ff @(posedge vox_clk) begin
    vox_data <= voxel_data;
  end

  // status registers, an empty slab never raises stat_busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      if (cfg_start_q && !cfg_data_q[0]) begin
        stat_busy <= 1'b1;
      end else if (vox_valid && vox_last) begin
        stat_busy <= 1'b0;
      end
      stat_error <= issue_valid && issue_zero;
    end
  end

  // memory protocol
  for (genvar bank = 0; bank < 4; bank++) begin : g_protocol
    localparam logic [1:0] BANK = 2'(bank);

    // rule 1: a gather reads only complete rows of plane s
    read_of_written_row: assert property (@(posedge clk) disable iff (!rst_n)
      bank_read_enable[bank]
      |-> written_plane == slab_tag + 2'd1
          || written_plane == slab_tag
             && (BANK[1] != slab_tag[0] || written_rows > {1'b0, bank_read_address[bank][9:5], BANK[0]}));

    // rule 2: a write lands only on rows that slab p-1 has released
    write_of_released_row: assert property (@(posedge clk) disable iff (!rst_n)
      bank_write_enable[bank]
      |-> slab_tag == written_plane - 2'd1 && consumed_rows > {1'b0, bank_write_address[9:5], BANK[0]}
          || slab_tag == written_plane
          || slab_tag == written_plane + 2'd1);

    no_read_write_meeting: assert property (@(posedge clk) disable iff (!rst_n)
      bank_read_enable[bank] && bank_write_enable[bank] |-> bank_read_address[bank] != bank_write_address);
  end

  // every voxel at the port was let in by a high vox_ready sample 8 edges
  // earlier, or 9 for a straddle
  vox_ready_contract: assert property (@(posedge clk) disable iff (!rst_n)
    vox_valid |-> $past(vox_ready, 8) || $past(vox_ready, 9));

endmodule
