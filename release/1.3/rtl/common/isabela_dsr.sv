module isabela_dsr
  import dsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cam_valid,
  output logic        cam_ready,
  input  logic [63:0] cam_data,
  input  logic        cam_first,
  output logic        vox_valid,
  input  logic        vox_ready,
  output logic [63:0] vox_data,
  output logic        vox_last,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // clocks and resets
  logic register_clk;
  logic core_rst_n;
  logic register_rst_n;

  clock_mux u_register_clock_mux (
    .clk0    (reg_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (register_clk)
  );

  reset_synchronizer u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_register_reset_sync (
    .clk       (register_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (register_rst_n)
  );

  // register port and register file
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        event_plane_begun;
  logic        event_short_plane;
  logic        event_dropped_beat;
  logic        event_voxel_word;
  logic        event_range_error;
  logic        event_start_taken;
  logic        stack_begin;
  logic        stack_active;
  logic        lanes_busy;
  logic        start_pending;
  logic [15:0] stack_planes;
  logic [19:0] grid_size;
  logic [21:0] u_start;
  logic [21:0] u_col_inc;
  logic [23:0] v_start;
  logic [23:0] v_row_inc;
  logic [23:0] v_step_inc;
  logic [15:0] w_start;
  logic [15:0] w_row_inc;
  logic [15:0] w_step_inc;
  logic [23:0] shear;

  dsr_register_port u_register_port (
    .reg_clk           (register_clk),
    .reg_rst_n         (register_rst_n),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  dsr_register_file u_register_file (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data),
    .event_plane_begun  (event_plane_begun),
    .event_short_plane  (event_short_plane),
    .event_dropped_beat (event_dropped_beat),
    .event_voxel_word   (event_voxel_word),
    .event_range_error  (event_range_error),
    .event_start_taken  (event_start_taken),
    .stack_active       (stack_active),
    .lanes_busy         (lanes_busy),
    .start_pending      (start_pending),
    .stack_planes       (stack_planes),
    .grid_size          (grid_size),
    .u_start            (u_start),
    .u_col_inc          (u_col_inc),
    .v_start            (v_start),
    .v_row_inc          (v_row_inc),
    .v_step_inc         (v_step_inc),
    .w_start            (w_start),
    .w_row_inc          (w_row_inc),
    .w_step_inc         (w_step_inc),
    .shear              (shear)
  );

  // pixel distribution
  logic                   plane_stack_first;
  logic                   plane_stack_last;
  logic [LANES-1:0]       pix_valid;
  logic [LANES-1:0][63:0] pix_data;
  logic [LANES-1:0]       pix_first;
  logic [LANES-1:0]       pix_close;
  logic [LANES-1:0]       pix_ready;

  dsr_pixel_distribution u_pixel_distribution (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cam_valid          (cam_valid),
    .cam_ready          (cam_ready),
    .cam_data           (cam_data),
    .cam_first          (cam_first),
    .start_pending      (start_pending),
    .stack_planes       (stack_planes),
    .stack_begin        (stack_begin),
    .event_start_taken  (event_start_taken),
    .event_plane_begun  (event_plane_begun),
    .plane_stack_first  (plane_stack_first),
    .plane_stack_last   (plane_stack_last),
    .event_short_plane  (event_short_plane),
    .event_dropped_beat (event_dropped_beat),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .pix_first          (pix_first),
    .pix_close          (pix_close),
    .pix_ready          (pix_ready)
  );

  // geometry set-up
  logic        slab_drained;
  logic        cfg_valid;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        cfg_start;

  dsr_geometry_setup u_geometry_setup (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .plane_begun       (event_plane_begun),
    .plane_stack_first (plane_stack_first),
    .plane_stack_last  (plane_stack_last),
    .slab_drained      (slab_drained),
    .stack_begin       (stack_begin),
    .grid_size         (grid_size),
    .u_start           (u_start),
    .u_col_inc         (u_col_inc),
    .v_start           (v_start),
    .v_row_inc         (v_row_inc),
    .v_step_inc        (v_step_inc),
    .w_start           (w_start),
    .w_row_inc         (w_row_inc),
    .w_step_inc        (w_step_inc),
    .shear             (shear),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_start         (cfg_start),
    .stack_active      (stack_active)
  );

  // voxel alignment
  logic [LANES-1:0]       lane_vox_valid;
  logic [LANES-1:0][15:0] lane_vox_data;
  logic [LANES-1:0]       lane_vox_last;
  logic [LANES-1:0]       lane_vox_ready;

  dsr_voxel_alignment u_voxel_alignment (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lane_vox_valid   (lane_vox_valid),
    .lane_vox_data    (lane_vox_data),
    .lane_vox_last    (lane_vox_last),
    .lane_vox_ready   (lane_vox_ready),
    .vox_valid        (vox_valid),
    .vox_ready        (vox_ready),
    .vox_data         (vox_data),
    .vox_last         (vox_last),
    .event_voxel_word (event_voxel_word),
    .slab_drained     (slab_drained)
  );

  // lanes
  logic [LANES-1:0] stat_busy;
  logic [LANES-1:0] stat_error;

  dsr_lane u_lane0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .pix_valid  (pix_valid[0]),
    .pix_ready  (pix_ready[0]),
    .pix_data   (pix_data[0]),
    .pix_first  (pix_first[0]),
    .pix_close  (pix_close[0]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_start  (cfg_start),
    .vox_valid  (lane_vox_valid[0]),
    .vox_ready  (lane_vox_ready[0]),
    .vox_data   (lane_vox_data[0]),
    .vox_last   (lane_vox_last[0]),
    .stat_busy  (stat_busy[0]),
    .stat_error (stat_error[0])
  );

  dsr_lane u_lane1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .pix_valid  (pix_valid[1]),
    .pix_ready  (pix_ready[1]),
    .pix_data   (pix_data[1]),
    .pix_first  (pix_first[1]),
    .pix_close  (pix_close[1]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_start  (cfg_start),
    .vox_valid  (lane_vox_valid[1]),
    .vox_ready  (lane_vox_ready[1]),
    .vox_data   (lane_vox_data[1]),
    .vox_last   (lane_vox_last[1]),
    .stat_busy  (stat_busy[1]),
    .stat_error (stat_error[1])
  );

  dsr_lane u_lane2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .pix_valid  (pix_valid[2]),
    .pix_ready  (pix_ready[2]),
    .pix_data   (pix_data[2]),
    .pix_first  (pix_first[2]),
    .pix_close  (pix_close[2]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_start  (cfg_start),
    .vox_valid  (lane_vox_valid[2]),
    .vox_ready  (lane_vox_ready[2]),
    .vox_data   (lane_vox_data[2]),
    .vox_last   (lane_vox_last[2]),
    .stat_busy  (stat_busy[2]),
    .stat_error (stat_error[2])
  );

  dsr_lane u_lane3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .pix_valid  (pix_valid[3]),
    .pix_ready  (pix_ready[3]),
    .pix_data   (pix_data[3]),
    .pix_first  (pix_first[3]),
    .pix_close  (pix_close[3]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_start  (cfg_start),
    .vox_valid  (lane_vox_valid[3]),
    .vox_ready  (lane_vox_ready[3]),
    .vox_data   (lane_vox_data[3]),
    .vox_last   (lane_vox_last[3]),
    .stat_busy  (stat_busy[3]),
    .stat_error (stat_error[3])
  );

  // lane status
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_error;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_busy <= '0;
      lane_error <= '0;
    end else begin
      lane_busy <= stat_busy;
      lane_error <= stat_error;
    end
  end

  assign lanes_busy = |lane_busy;
  assign event_range_error = |lane_error;

  // top chains are stitched by the layout flow
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in[9:8];
  assign scan_out[9:8] = 2'b00;

endmodule
