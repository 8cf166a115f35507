module dsr_voxel_alignment
  import dsr_pkg::*;
(
  input  logic                   clk,
  // rst_n also disables the assertions, which Verilator counts as a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   scan_en,
  input  logic [LANES-1:0]       lane_vox_valid,
  input  logic [LANES-1:0][15:0] lane_vox_data,
  input  logic [LANES-1:0]       lane_vox_last,
  output logic [LANES-1:0]       lane_vox_ready,
  output logic                   vox_valid,
  input  logic                   vox_ready,
  output logic [63:0]            vox_data,
  output logic                   vox_last,
  output logic                   event_voxel_word,
  output logic                   slab_drained
);

  localparam int DEPTH = 256;
  localparam int CREDIT_FREE = 32;
  localparam logic [8:0] CREDIT_LEVEL = 9'(DEPTH - CREDIT_FREE);

  // per-lane signals
  logic [LANES-1:0]       arrived_valid;
  logic [LANES-1:0]       arrived_last;
  logic [LANES-1:0][15:0] arrived_data;
  logic [LANES-1:0][7:0]  write_address;
  logic [LANES-1:0]       read_enable;
  logic [LANES-1:0][7:0]  read_address;
  logic [LANES-1:0][15:0] read_data;
  logic [LANES-1:0]       stage_filled;
  logic [LANES-1:0]       lane_final;
  logic [LANES-1:0]       last_seen;
  logic [LANES-1:0][15:0] head_data;

  // lockstep pop on registered levels
  logic pop;
  logic skid_valid;
  logic last_word;

  assign pop = &stage_filled && !skid_valid;
  assign last_word = &last_seen && &lane_final;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // lane input register
    logic arrival_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        arrived_valid[lane] <= 1'b0;
        arrived_last[lane] <= 1'b0;
      end else begin
        arrived_valid[lane] <= lane_vox_valid[lane];
        arrived_last[lane] <= lane_vox_last[lane];
      end
    end

    clock_gate u_arrival_gate (
      .clk         (clk),
      .enable      (lane_vox_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (arrival_clk)
    );

    always_ff @(posedge arrival_clk) begin
      arrived_data[lane] <= lane_vox_data[lane];
    end

    // pointers carry a wrap bit, so that a full FIFO differs from an empty one
    logic [8:0] write_pointer;
    logic [8:0] read_pointer;
    logic [8:0] occupancy;
    logic       write_clk;
    logic       read_clk;

    assign occupancy = write_pointer - read_pointer;
    assign write_address[lane] = write_pointer[7:0];
    assign read_address[lane] = read_pointer[7:0];

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (arrived_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 9'd0;
      end else begin
        write_pointer <= write_pointer + 9'd1;
      end
    end

    // Read ahead while the stage has room for the word as well as for the
    // one in flight, counting the pop of this cycle.
    logic       read_pending;
    logic [1:0] stage_count;
    logic [1:0] committed;

    assign committed = stage_count + {1'b0, read_pending};
    assign read_enable[lane] = occupancy != 9'd0 && committed - {1'b0, pop} <= 2'd1;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= 9'd0;
      end else begin
        read_pointer <= read_pointer + 9'd1;
      end
    end

    // two-entry stage, filled straight from the macro output in the cycle after the read
    logic stage_head;
    logic stage_tail;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
        stage_count <= 2'd0;
        stage_head <= 1'b0;
        stage_tail <= 1'b0;
      end else begin
        read_pending <= read_enable[lane];
        stage_count <= stage_count + {1'b0, read_pending} - {1'b0, pop};
        stage_head <= stage_head ^ pop;
        stage_tail <= stage_tail ^ read_pending;
      end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic        entry_clk;
      logic [15:0] word;

      clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (read_pending && stage_tail == 1'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= read_data[lane];
      end
    end

    assign stage_filled[lane] = stage_count != 2'd0;
    assign head_data[lane] = stage_head ? g_entry[1].word : g_entry[0].word;

    // the head is the slab's last word once nothing else is left behind it
    assign lane_final[lane] = occupancy == 9'd0 && !read_pending && stage_count == 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_seen[lane] <= 1'b0;
      end else begin
        last_seen[lane] <= arrived_valid[lane] && arrived_last[lane] || last_seen[lane] && !(pop && last_word);
      end
    end

    // credit towards the lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_vox_ready[lane] <= 1'b0;
      end else begin
        lane_vox_ready[lane] <= occupancy <= CREDIT_LEVEL;
      end
    end

    lane_voxel_finds_room: assert property (@(posedge clk) disable iff (!rst_n)
      arrived_valid[lane] |-> occupancy < 9'(DEPTH));

    stage_within_two: assert property (@(posedge clk) disable iff (!rst_n)
      committed <= 2'd2);
  end

  // FIFOs
  fifo_ram u_fifo0 (
    .clk           (clk),
    .write_enable  (arrived_valid[0]),
    .write_address (write_address[0]),
    .write_data    (arrived_data[0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  fifo_ram u_fifo1 (
    .clk           (clk),
    .write_enable  (arrived_valid[1]),
    .write_address (write_address[1]),
    .write_data    (arrived_data[1]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  fifo_ram u_fifo2 (
    .clk           (clk),
    .write_enable  (arrived_valid[2]),
    .write_address (write_address[2]),
    .write_data    (arrived_data[2]),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2])
  );

  fifo_ram u_fifo3 (
    .clk           (clk),
    .write_enable  (arrived_valid[3]),
    .write_address (write_address[3]),
    .write_data    (arrived_data[3]),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3])
  );

  // output register and skid
  // The pop depends on registered levels alone. vox_ready only steers the
  // popped word into the output register or, while the output is held, into
  // the skid register.
  logic        output_free;
  logic        output_load;
  logic        skid_load;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        output_clk;
  logic        skid_clk;

  assign output_free = !vox_valid || vox_ready;
  assign output_load = output_free && (skid_valid || pop);
  assign skid_load = pop && !output_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vox_valid <= 1'b0;
      vox_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (output_free) begin
        vox_valid <= skid_valid || pop;
        vox_last <= skid_valid ? skid_last : pop && last_word;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
        skid_last <= last_word;
      end else if (output_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    vox_data <= skid_valid ? skid_data : head_data;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_voxel_word <= 1'b0;
      slab_drained <= 1'b0;
    end else begin
      event_voxel_word <= vox_valid && vox_ready;
      slab_drained <= vox_valid && vox_ready && vox_last;
    end
  end

  // checks
  // every lane sent the same number of voxels
  lanes_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    &last_seen && pop |-> &lane_final || lane_final == '0);

  output_held: assert property (@(posedge clk) disable iff (!rst_n)
    vox_valid && !vox_ready |=> vox_valid && $stable(vox_data) && $stable(vox_last));

endmodule
