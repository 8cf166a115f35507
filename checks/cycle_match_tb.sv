module cycle_match_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 9.615;
  localparam real REG_PERIOD_NS = 40.0;
  localparam int ROWS = 64;
  localparam int BEATS = 64;
  localparam int QUIET_CYCLES = 3000;

  // run options
  string record_name = "";
  int planes = 8;
  int steady_planes = 4;
  int hold_stall = 6000;
  int stimulus_delay = 0;
  int cycle_limit = 100000;

  // clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  int unsigned cycle = 0;

  always #(PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #3.1;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = !reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // design
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic cam_valid = 1'b0;
  logic cam_ready;
  logic [63:0] cam_data = '0;
  logic cam_first = 1'b0;
  logic vox_valid;
  logic vox_ready = 1'b0;
  logic [63:0] vox_data;
  logic vox_last;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [9:0] scan_out;

  isabela_dsr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cam_valid (cam_valid),
    .cam_ready (cam_ready),
    .cam_data  (cam_data),
    .cam_first (cam_first),
    .vox_valid (vox_valid),
    .vox_ready (vox_ready),
    .vox_data  (vox_data),
    .vox_last  (vox_last),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (10'd0),
    .scan_out  (scan_out)
  );

  // record
  int record_file = 0;
  int words = 0;
  int held_beats = 0;
  int unsigned last_word_cycle = 0;
  bit failed = 1'b0;

  // a held camera or an endless stream ends the run
  always @(negedge clk) begin
    if (cycle >= cycle_limit) begin
      $display("CHECK FAIL no end after %0d cycles", cycle);
      if (record_file != 0) $fclose(record_file);
      $finish;
    end
  end

  function automatic void fail(string message);
    $display("CHECK FAIL %s", message);
    failed = 1'b1;
  endfunction

  // register port, four-phase on the falling edge of reg_clk
  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    int edges = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 200);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for 0x%02h", address));
    value = reg_rdata;
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < 200);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after 0x%02h", address));
  endtask

  // camera pixels, a different value in every plane, row and column
  function automatic logic [15:0] pixel(int plane, int row, int column);
    return 16'(plane * 40503 + row * 2719 + column * 977 + row * column * 13 + (column >> 3) * 4099);
  endfunction

  function automatic logic [63:0] beat_data(int plane, int row, int beat);
    logic [63:0] data;
    for (int j = 0; j < 4; j++) data[16 * j +: 16] = pixel(plane, row, 4 * beat + j);
    return data;
  endfunction

  // one beat, held until cam_ready was high at the edge that took it
  task automatic camera_beat(logic [63:0] data, bit first);
    bit taken;
    cam_valid = 1'b1;
    cam_data = data;
    cam_first = first;
    do begin
      taken = cam_ready === 1'b1;
      if (!taken) held_beats++;
      @(negedge clk);
    end while (!taken);
    cam_valid = 1'b0;
    cam_first = 1'b0;
  endtask

  task automatic camera_idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // voxel stream, vox_ready set on the falling edge before the edge that uses it
  int stall_plane = 0;
  int stall_left = 0;
  logic [15:0] lfsr = 16'hACE1;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      vox_ready = 1'b0;
    end else if (stall_plane < steady_planes) begin
      vox_ready = 1'b1;
    end else begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      if (stall_left > 0) begin
        stall_left--;
        vox_ready = 1'b0;
      end else begin
        vox_ready = lfsr[1:0] != 2'b00;
      end
    end
    if (vox_valid !== 1'b0 && vox_ready) begin
      words++;
      last_word_cycle = cycle + 1;
      if (record_file != 0)
        $fdisplay(record_file, "%0d %h %b", cycle + 1, vox_data, vox_last);
    end
  end

  // run
  logic [31:0] value;

  initial begin
    void'($value$plusargs("record=%s", record_name));
    void'($value$plusargs("planes=%d", planes));
    void'($value$plusargs("steady_planes=%d", steady_planes));
    void'($value$plusargs("hold_stall=%d", hold_stall));
    void'($value$plusargs("stimulus_delay=%d", stimulus_delay));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    if (record_name != "") begin
      record_file = $fopen(record_name, "w");
      if (record_file == 0) begin
        $display("CHECK FAIL cannot write %s", record_name);
        $finish;
      end
    end

    // both resets from 1 ns, so that a two-state start sees a falling edge too
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #200.0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    camera_idle(20);

    register_access(1'b1, 8'h01, 32'h1, value);
    camera_idle(10 + stimulus_delay);

    // full camera rate, 4,260 cycles a plane
    for (int plane = 0; plane < planes; plane++) begin
      stall_plane = plane;
      if (plane == steady_planes) stall_left = 700;
      if (plane == steady_planes + 1) stall_left = hold_stall;
      for (int row = 0; row < ROWS; row++) begin
        for (int beat = 0; beat < BEATS; beat++)
          camera_beat(beat_data(plane, row, beat), row == 0 && beat == 0);
        camera_idle(row < 36 ? 3 : 2);
      end
    end

    // drain, then the counters
    while (cycle - last_word_cycle < QUIET_CYCLES) @(negedge clk);
    stall_plane = 0;
    register_access(1'b0, 8'h0B, 32'h0, value);
    if (record_file != 0) $fdisplay(record_file, "VOXEL_WORD_COUNT %h", value);
    register_access(1'b0, 8'h08, 32'h0, value);
    if (record_file != 0) $fdisplay(record_file, "PLANE_COUNT %h", value);
    register_access(1'b0, 8'h02, 32'h0, value);
    if (record_file != 0) $fdisplay(record_file, "STATUS %h", value);
    if (record_file != 0) begin
      $fdisplay(record_file, "held beats %0d", held_beats);
      $fclose(record_file);
    end
    $display("CHECK words %0d held_beats %0d cycles %0d", words, held_beats, cycle);
    if (words == 0) fail("no voxel word was transferred");
    $display("CHECK %s", failed ? "FAIL" : "DONE");
    $finish;
  end

endmodule
