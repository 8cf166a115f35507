module isabela_dsr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dsr_reference::*;

  localparam int ERROR_LINES = 30;
  localparam int RELEASE_GRACE = 10;
  localparam real RESET_MINIMUM_NS = 160.0;

  localparam int CORE = 1;
  localparam int PORT = 2;
  localparam int BOTH = 3;

  localparam int PHASE_NONE = 0;
  localparam int PHASE_A = 1;
  localparam int PHASE_B_EARLY = 2;
  localparam int PHASE_B_LATE = 3;
  localparam int PHASE_C = 4;
  localparam int PHASE_D = 5;

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  bit seeded = 1'b0;
  real period_ns = 9.615;
  real reg_period_ns = 40.0;
  real watchdog_us = 2500.0;

  // clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  realtime clk_edge_time = 0.0;
  realtime reg_edge_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_edge_time = $realtime;
      #(period_ns / 2.0);
      clk = 1'b0;
      clk_edge_time = $realtime;
    end
  end

  // reg_clk starts at a phase that depends on the seed
  int unsigned phase_seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", phase_seed));
    #(3.1 + 0.37 * (phase_seed % 97));
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = 1'b1;
      reg_edge_time = $realtime;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      reg_edge_time = $realtime;
    end
  end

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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  isabela_dsr dut (
    .clk(clk),
    .rst_n(rst_n),
    .cam_valid(cam_valid),
    .cam_ready(cam_ready),
    .cam_data(cam_data),
    .cam_first(cam_first),
    .vox_valid(vox_valid),
    .vox_ready(vox_ready),
    .vox_data(vox_data),
    .vox_last(vox_last),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dsr_model model;

  // pseudo-random numbers of the bench, the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_next() % 10000) / 10000.0;
  endfunction

  // reporting
  int errors = 0;
  longint unsigned cycle = 0;
  int words_checked = 0;
  int values_skipped = 0;
  int held_cycles = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) $display("BENCH FAIL");
    if (errors <= ERROR_LINES) $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors > ERROR_LINES) $error("%0d checks failed in all", errors);
    $display("checked %0d words, skipped %0d unspecified lane values, camera held %0d cycles",
             words_checked, values_skipped, held_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // reset tracking
  bit monitors_on = 1'b0;
  bit ack_low_until_request = 1'b0;
  int release_edges = 0;
  int core_resets = 0;
  int port_resets = 0;
  realtime core_reset_time = 0.0;
  realtime reset_change_time = 0.0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && release_edges < 1000) release_edges++;
  end

  // test_mode bypasses the reset synchronizers
  function automatic bit core_in_reset();
    return !rst_n || !test_mode && release_edges < 2;
  endfunction

  // keep reset edges away from clock edges so that no check races the design
  task automatic away_from_edges();
    while ($realtime - clk_edge_time < 0.3 || clk_edge_time + period_ns / 2.0 - $realtime < 0.3 ||
           $realtime - reg_edge_time < 0.3 || reg_edge_time + reg_period_ns / 2.0 - $realtime < 0.3)
      #0.5;
  endtask

  realtime reset_assert_time = 0.0;

  task automatic pulse_resets(int kind, real delay_ns, real length_ns);
    #(delay_ns);
    away_from_edges();
    if (kind & CORE) rst_n = 1'b0;
    if (kind & PORT) reg_rst_n = 1'b0;
    reset_change_time = $realtime;
    reset_assert_time = $realtime;
    #(length_ns);
    away_from_edges();
    if (kind & CORE) rst_n = 1'b1;
    if (kind & PORT) reg_rst_n = 1'b1;
    reset_change_time = $realtime;
  endtask

  always @(negedge rst_n) begin
    release_edges = 0;
    core_resets++;
    core_reset_time = $realtime;
    if (monitors_on) cut_stream();
  end

  always @(negedge reg_rst_n) begin
    port_resets++;
    reg_req = 1'b0;
    ack_low_until_request = 1'b1;
  end

  // voxel stream
  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [63:0] cycle;
  } seen_t;

  seen_t received[$];
  int unsigned words_received = 0;
  int unsigned words_total = 0;

  bit word_offered = 1'b0;
  logic [63:0] offered_data = '0;
  logic offered_last = 1'b0;

  int ready_mode = 0;
  int stall_percent = 0;
  int stall_period = 1;
  int stall_length = 0;
  int stall_hold = 0;
  bit ready_must_stay_high = 1'b0;

  function automatic logic next_vox_ready();
    if (stall_hold > 0) begin
      stall_hold--;
      return 1'b0;
    end
    case (ready_mode)
      1: return (random_next() % 100) >= stall_percent;
      2: return (cycle % stall_period) >= stall_length;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void compare_words();
    seen_t seen;
    word_t want;
    while (received.size() != 0 && model.expected.size() != 0) begin
      seen = received.pop_front();
      want = model.expected.pop_front();
      for (int l = 0; l < LANES; l++) begin
        if (!want.known[l]) values_skipped++;
        else if (seen.data[16 * l +: 16] !== want.data[16 * l +: 16])
          fail($sformatf("slab %0d word %0d lane %0d at cycle %0d: vox_data 0x%04h, expected 0x%04h%s",
                         want.slab, want.index, l, seen.cycle, seen.data[16 * l +: 16],
                         want.data[16 * l +: 16], want.zero ? " (row rule)" : ""));
      end
      if (seen.last !== want.last)
        fail($sformatf("slab %0d word %0d at cycle %0d: vox_last %b, expected %b",
                       want.slab, want.index, seen.cycle, seen.last, want.last));
      words_checked++;
    end
  endfunction

  // a core reset ends the stream: words sent so far must be a prefix of it
  function automatic void cut_stream();
    model.core_reset();
    compare_words();
    if (received.size() != 0)
      fail($sformatf("%0d words sent beyond the expected stream before the core reset", received.size()));
    model.expected.delete();
    received.delete();
    words_received = 0;
  endfunction

  always @(negedge clk) begin
    if (monitors_on) vox_ready = next_vox_ready();
    word_offered = monitors_on && !core_in_reset() && vox_valid === 1'b1 && vox_ready === 1'b1;
    offered_data = vox_data;
    offered_last = vox_last;
    if (monitors_on) begin
      if (!rst_n && $realtime > core_reset_time || rst_n && !test_mode && release_edges <= 2) begin
        if (cam_ready !== 1'b0) fail("cam_ready is not low while the core is in reset");
        if (vox_valid !== 1'b0) fail("vox_valid is not low while the core is in reset");
      end else if (rst_n) begin
        if ($isunknown(cam_ready)) fail("cam_ready is unknown");
        if ($isunknown(vox_valid)) fail("vox_valid is unknown");
        if (vox_valid === 1'b1 && $isunknown(vox_last)) fail("vox_last is unknown with vox_valid");
        if (ready_must_stay_high && cam_ready !== 1'b1) fail("cam_ready fell during the sustained workload");
      end
    end
  end

  // cycle and word count at every vox_last
  longint unsigned last_word_cycle[$];
  int unsigned last_word_total[$];

  always @(posedge clk) begin
    if (word_offered && rst_n) begin
      received.push_back({offered_data, offered_last, 64'(cycle)});
      words_received++;
      words_total++;
      if (offered_last === 1'b1) begin
        last_word_cycle.push_back(cycle);
        last_word_total.push_back(words_total);
      end
      compare_words();
    end
    word_offered = 1'b0;
  end

  task automatic wait_drained(string when, int limit = 100000);
    longint unsigned start = cycle;
    while (model.expected.size() != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d expected words not sent after %0d cycles", when, model.expected.size(), limit));
        model.expected.delete();
        break;
      end
    end
    repeat (300) @(negedge clk);
    if (received.size() != 0) begin
      fail($sformatf("%s: %0d words sent beyond the expected stream", when, received.size()));
      received.delete();
    end
  endtask

  // register port host
  logic [31:0] read_data = '0;
  bit access_cut = 1'b0;
  int reset_kind = 0;
  int reset_phase = PHASE_NONE;
  real reset_length_ns = RESET_MINIMUM_NS;
  int unsigned total_at_request = 0;
  int unsigned total_at_ack = 0;
  int unsigned received_at_request = 0;
  int unsigned received_at_ack = 0;
  bit core_reset_at_reg_edge = 1'b0;
  logic ack_before = 1'b0;

  always @(posedge reg_clk) core_reset_at_reg_edge = core_in_reset();

  always @(negedge reg_clk) begin
    if (monitors_on) begin
      if (reg_ack === 1'b1 && ack_before !== 1'b1 && core_reset_at_reg_edge)
        fail("reg_ack rose while the core is in reset");
      if (ack_low_until_request && reg_ack !== 1'b0)
        fail("reg_ack is not low after a register port reset");
      if (reg_rst_n && $isunknown(reg_ack)) fail("reg_ack is unknown");
    end
    ack_before = reg_ack;
  end

  function automatic real planned_offset(real low, real high, real fixed);
    return seeded ? random_real(low, high) : fixed;
  endfunction

  // one process serves every access, so that its code exists once
  bit host_busy = 1'b0;
  bit host_write = 1'b0;
  logic [7:0] host_address = '0;
  logic [31:0] host_data = '0;

  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data);
    while (host_busy) @(negedge reg_clk);
    host_write = write;
    host_address = address;
    host_data = data;
    host_busy = 1'b1;
    wait (!host_busy);
  endtask

  initial forever begin
    wait (host_busy);
    serve_access(host_write, host_address, host_data);
    host_busy = 1'b0;
  end

  // the bench checks that a planned reset fell into the phase it was meant for
  function automatic void check_phase(int phase, realtime request_time, realtime ack_time, realtime release_time);
    realtime e1 = request_time + 1.5 * reg_period_ns;
    realtime t = reset_assert_time;
    bit landed;
    case (phase)
      PHASE_A: landed = t > request_time && t < e1;
      PHASE_B_EARLY: landed = t >= e1 && t < e1 + 20.0 && t < ack_time;
      PHASE_B_LATE: landed = t >= e1 + 20.0 && t < ack_time;
      PHASE_C: landed = t >= ack_time && t < release_time;
      default: landed = t >= release_time && t < release_time + reg_period_ns / 2.0;
    endcase
    if (!landed)
      fail($sformatf("reset at %0.1f ns missed phase %0d: request %0.1f, e1 %0.1f, reg_ack %0.1f, release %0.1f",
                     t, phase, request_time, e1, ack_time, release_time));
  endfunction

  task automatic serve_access(bit write, logic [7:0] address, logic [31:0] data);
    realtime request_time;
    realtime ack_time = 1.0e12;
    realtime release_time = 1.0e12;
    real delay;
    int edges = -1;
    int core_before;
    int port_before;
    bit quiet;
    bit after_reset;
    int kind = reset_kind;
    int phase = reset_phase;
    reset_kind = 0;
    reset_phase = PHASE_NONE;
    @(negedge reg_clk);
    while (reg_rst_n !== 1'b1) @(negedge reg_clk);
    after_reset = $realtime - reset_change_time < 10.0 * reg_period_ns;
    core_before = core_resets;
    port_before = port_resets;
    quiet = !core_in_reset() && !test_mode;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_time = $realtime;
    ack_low_until_request = 1'b0;
    access_cut = 1'b0;
    total_at_request = words_total;
    received_at_request = words_received;
    if (phase == PHASE_A)
      fork pulse_resets(kind, planned_offset(1.0, 55.0, 5.0), reset_length_ns); join_none
    forever begin
      @(negedge reg_clk);
      edges++;
      quiet &= !core_in_reset();
      if (edges == 0 && phase == PHASE_B_EARLY)
        fork pulse_resets(kind, planned_offset(21.0, 39.0, 25.0), reset_length_ns); join_none
      if (edges == 0 && phase == PHASE_B_LATE)
        fork pulse_resets(kind, planned_offset(45.0, 120.0, 65.0), reset_length_ns); join_none
      if (port_resets != port_before) begin
        access_cut = 1'b1;
        break;
      end
      if (reg_ack === 1'b1) break;
      if (edges > 400) begin
        fail($sformatf("no reg_ack for the access to 0x%02h", address));
        access_cut = 1'b1;
        break;
      end
    end
    if (access_cut) begin
      reg_req = 1'b0;
      wait (reg_rst_n === 1'b1);
      if (kind != 0) check_phase(phase, request_time, ack_time, release_time);
      return;
    end
    ack_time = $realtime - reg_period_ns / 2.0;
    read_data = reg_rdata;
    total_at_ack = words_total;
    received_at_ack = words_received;
    if (write) model.write_register(address, data);
    quiet &= core_resets == core_before;
    if (quiet && !after_reset && (edges < 4 || edges > 7))
      fail($sformatf("reg_ack rose %0d reg_clk edges after the request was sampled", edges));
    if (quiet && after_reset && edges > 15)
      fail($sformatf("reg_ack rose %0d reg_clk edges after a request that followed a reset", edges));
    if (phase == PHASE_C) begin
      delay = planned_offset(0.0, 15.0, 0.0);
      fork pulse_resets(kind, delay, reset_length_ns); join_none
      #(delay + 3.0);
    end
    reg_req = 1'b0;
    release_time = $realtime;
    if (phase == PHASE_D)
      fork pulse_resets(kind, planned_offset(1.0, 15.0, 5.0), reset_length_ns); join_none
    edges = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (port_resets != port_before) break;
      if (++edges > 400) begin
        fail($sformatf("reg_ack stays high after the access to 0x%02h", address));
        break;
      end
    end
    if (kind != 0) check_phase(phase, request_time, ack_time, release_time);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    register_access(1'b1, address, value);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, 32'h0);
    value = read_data;
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string when);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", when, address, value, expected));
  endtask

  task automatic write_settings(settings_t s);
    for (logic [7:0] a = ADDR_GRID_SIZE; a <= ADDR_SHEAR; a++) write_register(a, get_setting(s, a));
    write_register(ADDR_STACK_PLANES, s.stack_planes);
  endtask

  task automatic check_settings(settings_t s, string when);
    for (logic [7:0] a = ADDR_GRID_SIZE; a <= ADDR_SHEAR; a++) check_register(a, get_setting(s, a), when);
    check_register(ADDR_STACK_PLANES, s.stack_planes, when);
  endtask

  task automatic check_counters(string when);
    check_register(ADDR_PLANE_COUNT, model.plane_count, when);
    check_register(ADDR_SHORT_PLANE_COUNT, model.short_plane_count, when);
    check_register(ADDR_DROPPED_BEAT_COUNT, model.dropped_beat_count, when);
    check_register(ADDR_VOXEL_WORD_COUNT, words_received, when);
  endtask

  // at rest: no beat in flight and every expected word sent
  task automatic check_status(string when);
    logic [31:0] value;
    logic [31:0] expected;
    read_register(ADDR_STATUS, value);
    expected = '0;
    expected[STACK_ACTIVE] = model.stack_open;
    expected[START_PENDING] = model.start_pending;
    expected[RANGE_ERROR] = model.range_error;
    if ((value & ~(32'h1 << FRAME_ERROR)) !== expected)
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h apart from FRAME_ERROR", when, value, expected));
    if (value[FRAME_ERROR] !== model.frame_error)
      note($sformatf("%s: FRAME_ERROR reads %b after %0d short planes and %0d dropped beats", when,
                     value[FRAME_ERROR], model.short_plane_count, model.dropped_beat_count));
  endtask

  task automatic check_reset_state(string when);
    check_register(ADDR_ID, IDENTIFIER, when);
    check_register(ADDR_CONTROL, 32'h0, when);
    check_register(ADDR_STATUS, 32'h0, when);
    check_settings(reset_settings(), when);
    check_counters(when);
  endtask

  // camera
  int plane_tag = 0;
  int camera_tag = -1;
  int camera_row = 0;
  int camera_mode = 0;
  int idle_percent = 0;
  bit previous_short = 1'b0;
  bit hold_window = 1'b0;
  bit workload_rule = 1'b0;
  longint unsigned first_beat_cycle[$];
  int unsigned first_beat_words[$];

  // transfers of the first two beats of each plane, by tag
  longint unsigned start_cycle[int];
  int unsigned start_words[int];
  longint unsigned resume_cycle[int];
  int unsigned resume_words[int];

  function automatic logic [15:0] pixel_value(int tag, int row, int column);
    logic [31:0] h = 32'(tag * 1000003 + row * 7919 + column * 104729) ^ 32'h9E37_79B9;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    if (h[3:0] == 4'h0) return 16'hFFFF;
    if (h[3:0] == 4'h1) return 16'h0000;
    return h[31:16];
  endfunction

  function automatic logic [63:0] beat_data(int tag, int row, int beat);
    logic [63:0] data;
    for (int j = 0; j < 4; j++) data[16 * j +: 16] = pixel_value(tag, row, 4 * beat + j);
    return data;
  endfunction

  // called at a falling clk edge, returns at the falling edge after the transfer
  task automatic camera_beat(logic [63:0] data, bit first, int beat);
    bit ready;
    int waited = 0;
    cam_valid = 1'b1;
    cam_data = data;
    cam_first = first;
    forever begin
      if (++waited > 50000) begin
        fail("cam_ready stays low for 50000 cycles");
        finish_run();
      end
      ready = cam_ready === 1'b1;
      if (!ready && monitors_on && !core_in_reset()) held_cycles++;
      if (!ready && monitors_on && rst_n && release_edges > RELEASE_GRACE && !hold_window &&
          beat % SEGMENT_BEATS != 0)
        fail($sformatf("cam_ready is low at beat %0d of row %0d of plane %0d, inside a lane segment", beat,
                       camera_row, camera_tag));
      @(posedge clk);
      if (ready && rst_n) break;
      @(negedge clk);
    end
    if (first) begin
      first_beat_cycle.push_back(cycle);
      first_beat_words.push_back(words_total);
    end
    model.camera_beat(first, data);
    compare_words();
    hold_window = first && previous_short;
    if (first && workload_rule) ready_must_stay_high = 1'b1;
    @(negedge clk);
    cam_valid = 1'b0;
    cam_first = 1'b0;
  endtask

  task automatic camera_idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic camera_pause();
    if (camera_mode == 1 && random_range(0, 99) < idle_percent) camera_idle(random_range(1, 4));
  endtask

  task automatic row_gap(int row);
    if (camera_mode == 1) camera_idle(random_range(0, 6));
    else camera_idle(row <= 35 ? 3 : 2);
  endtask

  // one process sends every plane from a queue of orders, back to back
  typedef struct packed {
    logic [7:0] rows;
    logic [7:0] tail;
    logic [15:0] extra;
    logic tight;
    logic settle;
  } order_t;

  order_t orders[$];
  int planes_ordered = 0;
  int planes_sent = 0;

  // Rows complete rows, then tail beats of the next row or extra beats after row 63. A tight
  // plane has no gap after its last complete row. A settled plane waits after its first beat
  // until every expected word has been sent, so that its own slab is the one running.
  function automatic void send_plane(int rows = PLANE_ROWS, int tail = 0, int extra = 0,
                                     bit tight = 1'b0, bit settle = 1'b0);
    orders.push_back({8'(rows), 8'(tail), 16'(extra), tight, settle});
    planes_ordered++;
  endfunction

  function automatic void send_planes(int count);
    repeat (count) send_plane();
  endfunction

  task automatic camera_wait();
    wait (planes_sent == planes_ordered);
  endtask

  initial begin
    order_t order;
    forever begin
      @(negedge clk);
      while (orders.size() != 0) begin
        order = orders.pop_front();
        camera_plane(order.rows, order.tail, order.extra, order.tight, order.settle);
        planes_sent++;
      end
    end
  end

  task automatic camera_plane(int rows, int tail, int extra, bit tight, bit settle);
    int tag = plane_tag++;
    camera_tag = tag;
    for (int r = 0; r < rows; r++) begin
      camera_row = r;
      for (int b = 0; b < ROW_BEATS; b++) begin
        camera_pause();
        camera_beat(beat_data(tag, r, b), r == 0 && b == 0, b);
        if (r == 0 && b < 2) mark_start(tag, b, settle);
      end
      if (!tight || r != rows - 1) row_gap(r);
    end
    camera_row = rows;
    for (int b = 0; b < tail; b++) begin
      camera_pause();
      camera_beat(beat_data(tag, rows, b), rows == 0 && b == 0, b);
      if (rows == 0 && b < 2) mark_start(tag, b, settle);
    end
    for (int b = 0; b < extra; b++) begin
      camera_pause();
      camera_beat(beat_data(tag, PLANE_ROWS + b / ROW_BEATS, b % ROW_BEATS), 1'b0, b % ROW_BEATS);
    end
    previous_short = rows < PLANE_ROWS;
  endtask

  task automatic mark_start(int tag, int beat, bit settle);
    if (beat == 1) begin
      resume_cycle[tag] = cycle;
      resume_words[tag] = words_total;
      return;
    end
    start_cycle[tag] = cycle;
    start_words[tag] = words_total;
    if (settle) begin
      while (model.expected.size() != 0) @(negedge clk);
      camera_idle(40);
    end
  endtask

  task automatic wait_camera(int tag, int row);
    while (camera_tag < tag || camera_tag == tag && camera_row < row) @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Every run starts with two resets. The first, at 1 ns, resets a four-state simulator from X.
  // A two-state simulator that starts every flop at 0 sees no falling edge on the synchronized
  // resets before the second, and flops behind a stopped clock gate would keep their start values.
  task automatic start_up(real first_ns = RESET_MINIMUM_NS, real free_ns = 4.0 * reg_period_ns,
                          real second_ns = RESET_MINIMUM_NS);
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(first_ns);
    away_from_edges();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(free_ns);
    monitors_on = 1'b1;
    pulse_resets(BOTH, 0.0, second_ns);
    wait_cycles(20);
  endtask

  // a random start state: the design runs free between the first reset edge and the second
  task automatic random_start_up();
    start_up(random_real(RESET_MINIMUM_NS, 300.0), random_real(60.0, 400.0), random_real(RESET_MINIMUM_NS, 300.0));
  endtask

  function automatic settings_t standard(int planes);
    settings_t s = reset_settings();
    s.stack_planes = planes;
    return s;
  endfunction

  task automatic start_stack(settings_t s);
    write_settings(s);
    write_register(ADDR_CONTROL, 32'h1);
  endtask

  // +test=workload
  task automatic test_workload();
    int unsigned words;
    longint unsigned cycles;
    int unsigned figure;
    start_up();
    write_register(ADDR_STACK_PLANES, 6);
    write_register(ADDR_CONTROL, 32'h1);
    workload_rule = 1'b1;
    send_planes(6);
    camera_wait();
    wait_drained("workload");
    cycles = first_beat_cycle[5] - first_beat_cycle[2];
    words = first_beat_words[5] - first_beat_words[2];
    figure = int'((4 * 1000 * longint'(words)) / cycles);
    $display("planes 2 to 4: %0d words in %0d cycles", words, cycles);
    $display("FIGURE voxels_per_kcycle %0d", figure);
    if (figure < 2200) fail($sformatf("voxels_per_kcycle %0d is below 2200", figure));
    check_counters("after the workload");
    check_status("after the workload");
  endtask

  // +test=registers
  task automatic test_registers();
    logic [7:0] unmapped[18] = '{8'h04, 8'h05, 8'h06, 8'h07, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h1A, 8'h1B,
                                 8'h1F, 8'h20, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hA5, 8'hFF};
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0000_0000};
    logic [7:0] counters[4] = '{ADDR_PLANE_COUNT, ADDR_SHORT_PLANE_COUNT, ADDR_DROPPED_BEAT_COUNT,
                                ADDR_VOXEL_WORD_COUNT};
    settings_t s;
    logic [31:0] value;
    int unsigned clear_low;
    int unsigned clear_high;
    int base;

    start_up();
    check_reset_state("reset values");
    foreach (unmapped[i]) check_register(unmapped[i], 32'h0, "unmapped address");

    // read and write with the field widths
    for (logic [7:0] a = ADDR_STACK_PLANES; a <= ADDR_SHEAR; a++) begin
      if (!is_geometry(a)) continue;
      foreach (patterns[p]) begin
        write_register(a, patterns[p]);
        check_register(a, patterns[p] & register_mask(a), "read back");
      end
    end
    write_settings(reset_settings());
    check_settings(reset_settings(), "restored");

    // writes that must have no effect
    write_register(ADDR_ID, 32'h0);
    foreach (unmapped[i]) write_register(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) check_register(unmapped[i], 32'h0, "unmapped address after a write");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    foreach (counters[i]) write_register(counters[i], 32'hFFFF_FFFF);
    check_reset_state("after writes to read-only fields and unmapped addresses");

    // a second start request while one is pending
    write_register(ADDR_CONTROL, 32'h1);
    check_register(ADDR_CONTROL, 32'h1, "start pending");
    check_status("start pending");
    write_register(ADDR_CONTROL, 32'h1);
    check_register(ADDR_CONTROL, 32'h1, "second start");

    // one stack with row-rule zeros, a 65-row plane and a short plane, then a plane with no start
    s = standard(3);
    s.v_start = 32'h00FE_8000;
    write_settings(s);
    base = plane_tag;
    send_plane(PLANE_ROWS, 0, ROW_BEATS);
    send_plane(30);
    send_plane();
    send_plane();
    wait_camera(base + 2, 20);
    read_register(ADDR_STATUS, value);
    if (value[2:0] !== 3'b101)
      fail($sformatf("STATUS reads 0x%08h in the middle of a stack, expected STACK_ACTIVE and LANES_BUSY", value));
    check_register(ADDR_PLANE_COUNT, 3, "in the middle of a stack");
    read_register(ADDR_VOXEL_WORD_COUNT, value);
    if (value < received_at_request || value > received_at_ack)
      fail($sformatf("VOXEL_WORD_COUNT reads %0d while %0d to %0d words had been sent", value,
                     received_at_request, received_at_ack));
    // a clear can meet an increment, which the counter then keeps
    write_register(ADDR_VOXEL_WORD_COUNT, 32'h0);
    clear_low = total_at_request;
    clear_high = total_at_ack;
    camera_wait();
    wait_drained("registers stack");
    read_register(ADDR_VOXEL_WORD_COUNT, value);
    if (value < words_total - clear_high || value > words_total - clear_low)
      fail($sformatf("VOXEL_WORD_COUNT reads %0d after a clear, expected %0d to %0d", value,
                     words_total - clear_high, words_total - clear_low));
    words_received = value;
    check_counters("after the stack");
    check_status("after the stack");
    if (!model.range_error) fail("the register stack grid gave no row-rule zeros");

    // write one to clear
    write_register(ADDR_STATUS, 32'h0);
    check_status("STATUS written with 0");
    write_register(ADDR_STATUS, 32'h1 << RANGE_ERROR);
    check_status("RANGE_ERROR cleared");
    read_register(ADDR_STATUS, value);
    if (value[FRAME_ERROR]) begin
      write_register(ADDR_STATUS, 32'h1 << FRAME_ERROR);
      check_register(ADDR_STATUS, 32'h0, "FRAME_ERROR cleared");
    end
    foreach (counters[i]) write_register(counters[i], 32'h5A5A_5A5A);
    words_received = 0;
    check_counters("counters cleared");

    // test mode: the register port runs on clk and both resets bypass their synchronizers
    away_from_edges();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_MINIMUM_NS / 2.0);
    test_mode = 1'b1;
    #(RESET_MINIMUM_NS / 2.0);
    away_from_edges();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_change_time = $realtime;
    wait_cycles(20);
    check_register(ADDR_ID, IDENTIFIER, "test mode");
    check_register(ADDR_GRID_SIZE, 32'h0000_243F, "test mode");
    write_register(ADDR_SHEAR, 32'h0012_3456);
    check_register(ADDR_SHEAR, 32'h0012_3456, "test mode");
  endtask

  // one access with a reset in one of its phases, then the outcome of interface.rst
  task automatic reset_case(int kind, int phase, bit write);
    logic [31:0] previous = 32'h0012_3400 + 32'(kind * 16 + phase);
    logic [31:0] value = 32'h0023_4500 + 32'(kind * 16 + phase);
    logic [31:0] seen;
    string what = $sformatf("%s reset in phase %s of a %s", kind == CORE ? "core" : kind == PORT ? "port" : "both",
                            phase == PHASE_A ? "A" : phase == PHASE_B_EARLY ? "B (early)" :
                            phase == PHASE_B_LATE ? "B (late)" : phase == PHASE_C ? "C" : "D",
                            write ? "write" : "read");
    write_register(ADDR_U_START, previous);
    write_register(ADDR_STACK_PLANES, 32'h7);
    reset_kind = kind;
    reset_phase = phase;
    if (write) register_access(1'b1, ADDR_U_START, value);
    else register_access(1'b0, ADDR_STACK_PLANES, 32'h0);
    while (!rst_n || !reg_rst_n) @(negedge reg_clk);
    wait_cycles(30);
    if (!write) begin
      if (kind == CORE && (phase == PHASE_A || phase == PHASE_B_EARLY || phase == PHASE_B_LATE) &&
          read_data !== 32'h40)
        fail($sformatf("%s: read 0x%08h, expected the reset value 0x40", what, read_data));
      if (kind == CORE && (phase == PHASE_C || phase == PHASE_D) && read_data !== 32'h7)
        fail($sformatf("%s: read 0x%08h, expected 0x7", what, read_data));
      return;
    end
    read_register(ADDR_U_START, seen);
    case (kind)
      CORE:
        if (phase == PHASE_C || phase == PHASE_D) begin
          if (seen !== 32'h8000) fail($sformatf("%s: U_START 0x%08h, expected the reset value", what, seen));
        end else if (seen !== value) fail($sformatf("%s: U_START 0x%08h, expected 0x%08h", what, seen, value));
      PORT:
        if (phase == PHASE_A) begin
          if (seen !== previous) fail($sformatf("%s: U_START 0x%08h, expected 0x%08h", what, seen, previous));
        end else if (phase == PHASE_B_EARLY) begin
          if (seen !== previous && seen !== value)
            fail($sformatf("%s: U_START 0x%08h, expected 0x%08h or 0x%08h", what, seen, previous, value));
        end else if (seen !== value) fail($sformatf("%s: U_START 0x%08h, expected 0x%08h", what, seen, value));
      default:
        if (seen !== 32'h8000) fail($sformatf("%s: U_START 0x%08h, expected the reset value", what, seen));
    endcase
    model.write_register(ADDR_U_START, seen);
  endtask

  // +test=resets
  task automatic test_resets();
    int base;
    int kinds[3] = '{CORE, PORT, BOTH};

    if (seeded) random_start_up();
    else start_up();

    // core reset alone in mid-traffic, an access in the first cycle after it
    start_stack(standard(3));
    base = plane_tag;
    send_planes(3);
    wait_camera(base + 1, seeded ? random_range(2, 60) : 20);
    pulse_resets(CORE, seeded ? random_real(0.0, 50.0) : 3.0, seeded ? random_real(RESET_MINIMUM_NS, 400.0) : 300.0);
    check_register(ADDR_STACK_PLANES, 32'h40, "first access after a core reset");
    camera_wait();
    wait_drained("after a core reset");
    check_reset_state("after a core reset in mid-traffic");

    // register port reset alone in mid-traffic, voxel traffic undisturbed
    start_stack(standard(3));
    base = plane_tag;
    send_planes(3);
    wait_camera(base + 1, 30);
    reset_kind = PORT;
    reset_phase = seeded ? random_range(PHASE_A, PHASE_D) : PHASE_B_LATE;
    reset_length_ns = seeded ? random_real(RESET_MINIMUM_NS, 400.0) : RESET_MINIMUM_NS;
    register_access(1'b0, ADDR_PLANE_COUNT, 32'h0);
    check_register(ADDR_ID, IDENTIFIER, "first access after a port reset");
    reset_length_ns = RESET_MINIMUM_NS;
    camera_wait();
    wait_drained("after a port reset");
    check_counters("after a port reset in mid-traffic");
    check_status("after a port reset in mid-traffic");

    // both resets together for the minimum length
    start_stack(standard(3));
    base = plane_tag;
    send_planes(2);
    wait_camera(base + 1, seeded ? random_range(2, 60) : 45);
    pulse_resets(BOTH, 0.0, RESET_MINIMUM_NS);
    check_register(ADDR_ID, IDENTIFIER, "first access after both resets");
    camera_wait();
    wait_drained("after both resets");
    check_reset_state("after both resets in mid-traffic");
    start_stack(standard(2));
    send_planes(2);
    camera_wait();
    wait_drained("stack after the resets");
    check_counters("stack after the resets");

    // every reset in every phase of an access
    foreach (kinds[k])
      for (int phase = PHASE_A; phase <= PHASE_D; phase++) begin
        reset_length_ns = seeded ? random_real(RESET_MINIMUM_NS, 250.0) : RESET_MINIMUM_NS;
        reset_case(kinds[k], phase, 1'b1);
        if (kinds[k] == CORE) begin
          reset_length_ns = seeded ? random_real(RESET_MINIMUM_NS, 250.0) : RESET_MINIMUM_NS;
          reset_case(kinds[k], phase, 1'b0);
        end
      end
    reset_length_ns = RESET_MINIMUM_NS;

    // the core still works
    start_stack(standard(2));
    send_planes(2);
    camera_wait();
    wait_drained("final stack");
    check_counters("final stack");
    check_status("final stack");
  endtask

  // +test=framing
  task automatic test_framing();
    settings_t s;
    int early[4] = '{16, 17, 33, 47};
    int base;
    int sent;
    start_up();

    // planes cut after rows 0, 1 and 40 and inside row 63, then a plane outside the stack
    start_stack(standard(6));
    send_plane();
    send_plane(1);
    send_plane(2);
    send_plane();
    send_plane(41);
    send_plane(63, 40);
    send_plane();
    camera_wait();
    wait_drained("short planes");
    check_counters("short planes");
    check_status("short planes");

    // a 65-row plane, an early cam_first inside a segment and planes of exactly 64 rows
    start_stack(standard(5));
    send_plane();
    send_plane(PLANE_ROWS, 0, ROW_BEATS);
    send_plane(20, 37);
    send_plane();
    send_plane();
    camera_wait();
    wait_drained("65-row plane");
    check_counters("65-row plane");
    check_status("65-row plane");

    // core reset in mid-plane, then a plane without a start and a new stack
    start_stack(standard(4));
    base = plane_tag;
    send_planes(3);
    wait_camera(base + 1, 33);
    wait_cycles(7);
    pulse_resets(CORE, 0.0, 250.0);
    camera_wait();
    wait_drained("core reset in mid-plane");
    check_reset_state("core reset in mid-plane");
    start_stack(standard(3));
    send_planes(3);
    camera_wait();
    wait_drained("stack after the reset");
    check_counters("stack after the reset");
    check_status("stack after the reset");

    // Closes that reach lanes with no beat of the plane, lane 3 still writing row 63, complete
    // segments still queued under a running slab, and two closes in a row. The grid reads rows
    // 0 and 1 first and rows 62 and 63 last, and a slab is short enough to settle between planes.
    s = standard(23);
    s.grid_size = 32'h0000_053F;
    s.v_row_inc = 32'h000C_6666;
    start_stack(s);
    send_plane();
    send_plane(PLANE_ROWS, 0, 0, 1'b1);
    send_plane(0, 1);
    send_plane(PLANE_ROWS, 0, 0, 1'b1);
    send_plane(0, 15);
    foreach (early[i]) send_plane(0, early[i]);
    send_plane(63, 16);
    send_plane(63, 24);
    send_plane(0, 16, 0, 1'b0, 1'b1);
    send_plane(0, 32, 0, 1'b0, 1'b1);
    send_plane(0, 48, 0, 1'b0, 1'b1);
    send_plane(1, 0, 0, 1'b1, 1'b1);

    // In row 25 the slab has gathered above row 0, so lane 0's credit for the next plane is at
    // hand and the second close reaches lanes 1 to 3 while the first one's segment is still queued.
    // The grid reads that row.
    send_plane(25, 32);
    send_plane(0, 1);
    send_plane(25, 48);
    send_plane(0, 1);
    send_plane(26, 0, 0, 1'b1);
    send_plane(0, 1);
    send_planes(2);
    camera_wait();
    wait_drained("closes against the lanes' queues");
    check_counters("closes against the lanes' queues");
    check_status("closes against the lanes' queues");

    // a core reset while pix_close is on its way to the lanes
    for (int delay = 0; delay < 6; delay++) begin
      start_stack(standard(2));
      base = plane_tag;
      send_plane(1);
      send_plane(0, 2);
      while (!start_cycle.exists(base + 1)) @(negedge clk);
      pulse_resets(CORE, 1.0 + delay * period_ns, 200.0);
      camera_wait();
      wait_drained($sformatf("core reset %0d cycles after an early cam_first", delay));
    end

    // The cam_first that cuts the last plane short begins the next stack and is itself cut at the
    // next beat. The next stack's last plane is cut by a beat outside any stack, and the start for
    // the stack after it is written only then.
    start_stack(standard(2));
    base = plane_tag;
    sent = planes_ordered;
    send_plane();
    send_plane(20);
    wait_camera(base, 5);
    write_register(ADDR_STACK_PLANES, 2);
    write_register(ADDR_CONTROL, 32'h1);
    send_plane(0, 1);
    send_plane(25);
    send_plane(0, 1);
    wait (planes_sent == sent + 5);
    write_register(ADDR_CONTROL, 32'h1);
    send_planes(2);
    camera_wait();
    wait_drained("stacks cut short");
    check_counters("stacks cut short");
    check_status("stacks cut short");
  endtask

  // +test=stalls
  task automatic test_stalls();
    settings_t s;
    int base;
    int held;
    int lasts;
    int unsigned words;
    start_up();

    start_stack(standard(5));
    base = plane_tag;
    send_planes(5);
    ready_mode = 2;
    stall_period = 7;
    stall_length = 1;
    wait_camera(base + 2, 0);
    stall_period = 9;
    stall_length = 2;
    // a stall that outlasts the plane holds the camera in the next one
    wait_camera(base + 3, 2);
    ready_mode = 0;
    stall_hold = 5500;
    wait_camera(base + 4, 0);
    ready_mode = 1;
    stall_percent = 40;
    camera_wait();
    wait_drained("stalls");
    ready_mode = 0;
    check_counters("stalls");
    check_status("stalls");

    // a grid that walks longer than a plane, random stalls and an irregular camera
    s = standard(3);
    s.grid_size = 32'h0002_1D63;
    s.u_start = 32'h0000_2000;
    s.u_col_inc = 32'h0000_D000;
    s.v_row_inc = 32'h0001_E000;
    s.v_step_inc = 32'h0000_6000;
    s.w_step_inc = 32'h0000_3000;
    start_stack(s);
    base = plane_tag;
    camera_mode = 1;
    idle_percent = 5;
    ready_mode = 1;
    stall_percent = 30;
    send_planes(3);
    wait_camera(base + 2, 40);
    stall_hold = 1500;
    camera_wait();
    wait_drained("random stalls");
    ready_mode = 0;
    camera_mode = 0;
    check_counters("random stalls");
    check_status("random stalls");

    // A stall that begins when the rest of the slab fits the FIFOs lets the walk end. The slab
    // then counts as ended, so every row of the next plane is free and the camera is never held.
    start_stack(standard(3));
    base = plane_tag;
    words = words_total;
    send_planes(3);
    while (words_total < words + slab_words(reset_settings()) - 150) @(negedge clk);
    stall_hold = 1000000;
    wait_camera(base + 2, 0);
    held = held_cycles;
    camera_wait();
    if (held_cycles != held)
      fail($sformatf("camera held %0d cycles in a plane whose rows were all free", held_cycles - held));
    stall_hold = 0;
    wait_drained("stall after the end of a walk");
    check_counters("stall after the end of a walk");
    check_status("stall after the end of a walk");

    // the same with a walk whose last row is all zero voxels, the last gather being at row 61
    s = standard(3);
    s.v_start = 32'h0002_8000;
    start_stack(s);
    base = plane_tag;
    words = words_total;
    send_planes(3);
    while (words_total < words + slab_words(s) - 150) @(negedge clk);
    stall_hold = 1000000;
    wait_camera(base + 2, 0);
    held = held_cycles;
    camera_wait();
    if (held_cycles != held)
      fail($sformatf("camera held %0d cycles in a plane whose rows were all free", held_cycles - held));
    stall_hold = 0;
    wait_drained("stall after a walk that ends in zero voxels");
    check_counters("stall after a walk that ends in zero voxels");
    check_status("stall after a walk that ends in zero voxels");
    write_register(ADDR_STATUS, 32'h1 << RANGE_ERROR);

    // Gathers at every cycle: even columns only and four steps a row, so that the walk outlasts
    // the plane. The frame writer takes few words, then none, then a random share.
    s = standard(2);
    s.grid_size = 32'h0003_241F;
    s.u_start = 32'h0000_4000;
    s.u_col_inc = 32'h0002_0000;
    s.w_step_inc = 32'h0000_2000;
    start_stack(s);
    base = plane_tag;
    send_planes(2);
    wait_camera(base + 1, 8);
    ready_mode = 2;
    stall_period = 13;
    stall_length = 9;
    wait_cycles(2000);
    stall_hold = 700;
    wait_cycles(1000);
    ready_mode = 1;
    stall_percent = 25;
    camera_wait();
    wait_drained("full lane pipelines");
    ready_mode = 0;
    check_counters("full lane pipelines");
    check_status("full lane pipelines");

    // Every slab begins with three rows of zero voxels and its first gather is at row 0. Slabs 2
    // and 4 start late, behind the slab before them held in the FIFOs, so the camera already waits
    // for row 0 of planes 3 and 5. Plane 2 is cut short, plane 4 is complete.
    s = standard(6);
    s.v_start = 32'h00FB_8000;
    s.v_row_inc = 32'h0001_8000;
    start_stack(s);
    base = plane_tag;
    lasts = last_word_cycle.size();
    words = words_total;
    send_planes(2);
    send_plane(60);
    send_planes(3);
    while (words_total < words + slab_words(s) - 150) @(negedge clk);
    stall_hold = 1000000;
    wait_camera(base + 3, 0);
    wait_cycles(300);
    if (resume_cycle.exists(base + 3)) fail("plane 3 went on before slab 2 had started");
    stall_hold = 0;
    wait_camera(base + 3, 2);
    if (last_word_cycle.size() > lasts)
      $display("slab 2 sent %0d words before plane 3 went on", resume_words[base + 3] - last_word_total[lasts]);
    if (last_word_cycle.size() <= lasts || resume_words[base + 3] < last_word_total[lasts] + 3 * 64)
      fail($sformatf("plane 3 went on after %0d words of a slab whose first gather above row 0 is word 256",
                     last_word_cycle.size() <= lasts ? 0 : resume_words[base + 3] - last_word_total[lasts]));

    // the same behind slab 3 and a complete plane 4
    words = last_word_total[lasts] + 2 * slab_words(s);
    while (words_total < words - 150) @(negedge clk);
    stall_hold = 1000000;
    wait_camera(base + 5, 0);
    wait_cycles(300);
    if (start_cycle.exists(base + 5))
      fail("the first beat of plane 5 was taken before lane 0 could have credit for row 0");
    stall_hold = 0;
    camera_wait();
    wait_drained("slabs that start with zero voxels");
    if (last_word_cycle.size() <= lasts + 2 || start_words[base + 5] < last_word_total[lasts + 2] + 3 * 64)
      fail($sformatf("plane 5 began after %0d words of a slab whose first gather above row 0 is word 256",
                     last_word_cycle.size() <= lasts + 2 ? 0 : start_words[base + 5] - last_word_total[lasts + 2]));
    check_counters("slabs that start with zero voxels");
    check_status("slabs that start with zero voxels");
  endtask

  // +test=range
  task automatic test_range();
    settings_t s;
    start_up();

    // v from -2.5 to 65.9, u saturating at 64.0
    s = standard(3);
    s.u_start = 32'h0000_4000;
    s.u_col_inc = 32'h0001_1000;
    s.v_start = 32'h00FD_8000;
    s.v_row_inc = 32'h0001_E666;
    s.w_start = 32'h0000_8000;
    s.w_row_inc = 32'h0000_C000;
    start_stack(s);
    send_planes(3);
    camera_wait();
    wait_drained("v below 0 and above 62");
    check_status("v below 0 and above 62");
    if (!model.range_error) fail("the first range grid gave no row-rule zeros");
    write_register(ADDR_STATUS, 32'h1 << RANGE_ERROR);
    check_status("RANGE_ERROR cleared");

    // v rises inside a row and falls back at the next one
    s = standard(2);
    s.grid_size = 32'h0002_1F3F;
    s.v_start = 32'h0000_0000;
    s.v_row_inc = 32'h0001_0000;
    s.v_step_inc = 32'h0002_0000;
    s.w_row_inc = 32'h0000_2000;
    s.w_step_inc = 32'h0000_7000;
    start_stack(s);
    send_planes(2);
    camera_wait();
    wait_drained("v decreasing");
    check_status("v decreasing");

    // v from 60 rising past 127, wrapping to -128
    s = standard(2);
    s.grid_size = 32'h0000_4F1F;
    s.v_start = 32'h003C_8000;
    s.v_row_inc = 32'h0001_0000;
    s.w_row_inc = 32'h0000_0000;
    start_stack(s);
    send_planes(2);
    camera_wait();
    wait_drained("v wrapping");
    check_status("v wrapping");
    write_register(ADDR_STATUS, 32'h1 << RANGE_ERROR);

    // a clean grid leaves RANGE_ERROR clear
    start_stack(standard(2));
    send_planes(2);
    camera_wait();
    wait_drained("standard grid after the range grids");
    check_status("standard grid after the range grids");
    check_counters("range");
  endtask

  // +test=geometry
  task automatic test_geometry();
    settings_t first;
    settings_t second;
    int base;
    start_up();

    first = standard(4);
    first.grid_size = 32'h0001_132F;
    first.u_start = 32'h0003_B333;
    first.u_col_inc = 32'h0001_4CCD;
    first.v_start = 32'h0000_C000;
    first.v_row_inc = 32'h0002_8000;
    first.v_step_inc = 32'h0000_4000;
    first.w_start = 32'h0000_F000;
    first.w_row_inc = 32'h0000_3000;
    first.w_step_inc = 32'h0000_9000;
    first.shear = 32'h0000_8000;
    second = standard(3);
    second.grid_size = 32'h0000_0D63;
    second.u_start = 32'h0000_0000;
    second.u_col_inc = 32'h0000_A3D7;
    second.v_start = 32'h0002_0000;
    second.v_row_inc = 32'h0003_4000;
    second.w_start = 32'h0000_0000;
    second.w_row_inc = 32'h0000_E000;
    second.shear = 32'h00FF_E000;

    // the second set and the next start are written in the third plane of the first stack
    start_stack(first);
    base = plane_tag;
    send_planes(8);
    wait_camera(base + 2, 10);
    write_settings(second);
    write_register(ADDR_CONTROL, 32'h1);
    check_register(ADDR_CONTROL, 32'h1, "start written during a stack");
    camera_wait();
    wait_drained("geometry");
    check_settings(second, "geometry");
    check_counters("geometry");
    check_status("geometry");
  endtask

  // +test=stacks
  task automatic test_stacks();
    settings_t long_walk;
    settings_t next;
    logic [31:0] value;
    int base;
    start_up();

    long_walk = standard(3);
    long_walk.grid_size = 32'h0000_247F;
    next = standard(2);
    next.grid_size = 32'h0001_0F2F;
    next.v_start = 32'h0001_0000;
    next.v_row_inc = 32'h0003_0000;

    start_stack(standard(3));
    base = plane_tag;
    send_planes(3 + 1 + 2 + 3 + 2 + 1);

    // a stack of one plane next, STACK_PLANES 0 counting as 1
    wait_camera(base + 1, 5);
    write_register(ADDR_STACK_PLANES, 0);
    write_register(ADDR_CONTROL, 32'h1);

    // then two planes
    wait_camera(base + 3, 5);
    write_register(ADDR_STACK_PLANES, 2);
    write_register(ADDR_CONTROL, 32'h1);

    // then a grid that walks longer than a plane
    wait_camera(base + 4, 5);
    write_settings(long_walk);
    write_register(ADDR_CONTROL, 32'h1);

    // and a stack that begins while that grid's last slab still walks
    wait_camera(base + 6, 5);
    write_settings(next);
    write_register(ADDR_CONTROL, 32'h1);

    // STACK_PLANES written before that stack's first slab start keeps its two planes, and the
    // stack of one plane after it takes the new value
    wait_camera(base + 9, 1);
    write_register(ADDR_STACK_PLANES, 1);
    read_register(ADDR_STATUS, value);
    if (value[2:0] !== 3'b101)
      fail($sformatf("STATUS reads 0x%08h at the start of a stack behind a long slab, expected 0x5", value));
    write_register(ADDR_CONTROL, 32'h1);

    camera_wait();
    wait_drained("stacks");
    check_counters("stacks");
    check_status("stacks");
  endtask

  // +test=credit
  task automatic test_credit();
    int cuts[3] = '{128, 97, 150};
    int start;
    int base;
    int lasts;
    settings_t s;
    start_up();
    foreach (cuts[i]) begin
      start_stack(standard(4));
      send_planes(2);
      camera_wait();
      wait_drained($sformatf("slab before the early cam_first at cycle %0d", cuts[i]));
      start = first_beat_cycle.size();
      // full rate from the first beat: a row and its gap take 67 cycles
      send_plane(cuts[i] / 67, cuts[i] % 67);
      send_plane();
      camera_wait();
      if (first_beat_cycle[start + 1] - first_beat_cycle[start] != longint'(cuts[i]))
        note($sformatf("early cam_first taken at cycle %0d of the plane, planned %0d",
                       first_beat_cycle[start + 1] - first_beat_cycle[start], cuts[i]));
      wait_drained($sformatf("early cam_first at cycle %0d", cuts[i]));
    end
    check_counters("credit");
    check_status("credit");

    // An early cam_first while the lanes hold credit for their next row. The frame writer holds
    // slab 1 in the block, so slab 2, which frees row 0 of plane 3, cannot start before it leaves.
    start_stack(standard(4));
    base = plane_tag;
    lasts = last_word_cycle.size();
    send_planes(2);
    send_plane(10, 40);
    send_plane();
    wait_camera(base + 1, 20);
    stall_hold = 1000000;
    wait_camera(base + 3, 0);
    wait_cycles(600);
    if (resume_cycle.exists(base + 3))
      fail("the beat after an early cam_first was taken while the slab before it could not leave");
    stall_hold = 0;
    camera_wait();
    wait_drained("early cam_first with credit held");
    if (last_word_cycle.size() <= lasts || resume_cycle[base + 3] <= last_word_cycle[lasts])
      fail("plane 3 went on before the last word of slab 1 had been sent");
    check_counters("early cam_first with credit held");
    check_status("early cam_first with credit held");

    // Lane 0's credit for row 1 rises near the cycle of pix_close. Every plane begins with its slab
    // running, and the cut sweeps the cycles around the end of lane 0's row 0 queue.
    s = standard(20);
    s.grid_size = 32'h0000_033F;
    s.v_row_inc = 32'h0010_0000;
    start_stack(s);
    send_planes(2);
    for (int cut = 26; cut <= 42; cut++) send_plane(0, cut, 0, 1'b0, 1'b1);
    send_plane();
    camera_wait();
    wait_drained("cuts around lane 0's credit");
    check_counters("cuts around lane 0's credit");
    check_status("cuts around lane 0's credit");
  endtask

  // +test=two_closes
  // A complete plane with no gap after row 63, then two planes cut at beat 1,
  // with a slab of one voxel at row 2 so that lane 0's credit for the next
  // plane returns within the close wait while lane 3 still writes row 63.
  task automatic test_two_closes();
    settings_t s;
    start_up();
    s = standard(8);
    s.grid_size = 32'h0;
    s.v_start = 32'h0002_0000;
    start_stack(s);
    send_plane();
    send_plane(PLANE_ROWS, 0, 0, 1'b1);
    send_plane(0, 1);
    send_plane(0, 1);
    send_planes(4);
    camera_wait();
    wait_drained("two closes after a complete plane");
    check_counters("two closes after a complete plane");
    check_status("two closes after a complete plane");
  endtask

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    seeded = $value$plusargs("seed=%d", seed);
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0) random_state = 1;
    $display("run %s seed %0d, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, period_ns, reg_period_ns);
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "resets": test_resets();
      "framing": test_framing();
      "stalls": test_stalls();
      "range": test_range();
      "geometry": test_geometry();
      "stacks": test_stacks();
      "credit": test_credit();
      "two_closes": test_two_closes();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
