module isabela_dsr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dsr_reference::*;
  import dsr_outcomes::*;

  localparam int ERROR_LINES = 30;
  localparam int RELEASE_GRACE = 10;
  localparam int HOLD_BOUND = 32;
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
  localparam int PHASE_SPLIT = 6;

  localparam logic [7:0] ADDR_REVISION = 8'h04;

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  bit seeded = 1'b0;
  real period_ns = 9.615;
  real reg_period_ns = 40.0;
  real watchdog_us = 2500.0;
  string kit = "ihp";
  logic [31:0] revision_given = '0;
  bit revision_set = 1'b0;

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

  // every outcome of the START write in flight that the ports still allow, the lead first
  dsr_outcome model;
  dsr_outcome outcomes[$];

  // a write that may land in the core in any clk cycle from flight_e1 to flight_ack
  bit write_flight = 1'b0;
  logic [7:0] flight_address = '0;
  logic [31:0] flight_data = '0;
  realtime flight_e1 = 0.0;
  realtime flight_ack = 0.0;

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
  int held_cycles = 0;
  int holds = 0;
  int hold_longest = 0;
  int releases = 0;
  int revision_reads = 0;
  int revision_first_cycle = 0;
  int revision_cut = 0;
  bit revision_due = 1'b0;
  bit revision_active = 1'b0;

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
             model.words_checked, model.values_skipped, held_cycles);
    $display("cam_first held %0d times, let go at most %0d cycles after the words its credit waits for, bound %0d",
             holds, hold_longest, HOLD_BOUND);
    $display("REVISION read %0d times after %0d reset releases, %0d in the first reg_clk cycle, %0d reads cut by a reset",
             revision_reads, releases, revision_first_cycle, revision_cut);
    if (revision_reads + revision_cut + int'(revision_due || revision_active) < releases)
      fail($sformatf("%0d reset releases were not followed by a REVISION read",
                     releases - revision_reads - revision_cut - int'(revision_due || revision_active)));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // the run sets watchdog_us at time 0
  initial begin
    #1.0;
    #(watchdog_us * 1000.0 - 1.0);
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
  int unsigned word_limit = 0;
  bit ready_must_stay_high = 1'b0;

  function automatic logic next_vox_ready();
    if (stall_hold > 0) begin
      stall_hold--;
      return 1'b0;
    end
    case (ready_mode)
      1: return (random_next() % 100) >= stall_percent;
      2: return (cycle % stall_period) >= stall_length;
      3: return words_total < word_limit;
      default: return 1'b1;
    endcase
  endfunction

  function automatic string outcome_name(dsr_outcome m);
    if (m.landed_before_plane < 0) return "landing after the cam_firsts of its window";
    return $sformatf("landing before the cam_first of plane %0d", m.landed_before_plane);
  endfunction

  // An outcome that the ports contradict is dropped while another one agrees with them. When
  // none agrees, the lead's differences fail the run and the lead goes on alone.
  function automatic void judge_outcomes();
    dsr_outcome agreeing[$];
    foreach (outcomes[o])
      if (outcomes[o].differences.size() == 0) agreeing.push_back(outcomes[o]);
    if (agreeing.size() == 0) begin
      foreach (model.differences[d]) fail(model.differences[d]);
      model.differences.delete();
      outcomes = '{model};
    end else if (agreeing.size() < outcomes.size()) begin
      foreach (outcomes[o])
        if (outcomes[o].differences.size() != 0)
          note($sformatf("write of 0x%02h %s ruled out: %s", outcomes[o].landed_address, outcome_name(outcomes[o]),
                         outcomes[o].differences[0]));
      outcomes = agreeing;
      model = outcomes[0];
    end
  endfunction

  function automatic void compare_words();
    foreach (outcomes[o]) outcomes[o].compare();
    judge_outcomes();
  endfunction

  function automatic bit outcome_drained();
    foreach (outcomes[o])
      if (outcomes[o].expected.size() == 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit release_words_sent();
    foreach (outcomes[o])
      if (outcomes[o].words_checked < outcomes[o].release_words) return 1'b0;
    return 1'b1;
  endfunction

  // a core reset ends the stream: words sent so far must be a prefix of it
  function automatic void cut_stream();
    foreach (outcomes[o]) begin
      outcomes[o].core_reset();
      outcomes[o].compare();
      if (outcomes[o].received.size() != 0)
        outcomes[o].differences.push_back($sformatf("%0d words sent beyond the expected stream before the core reset",
                                                    outcomes[o].received.size()));
    end
    judge_outcomes();

    // every outcome leaves a core reset in the same state, and a write in flight is performed after
    // it or was performed before it
    outcomes = '{model};
    model.write_landed = !write_flight;
    model.expected.delete();
    model.received.delete();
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
  realtime last_word_time = 0.0;
  int unsigned last_word_total[$];

  always @(posedge clk) begin
    if (word_offered && rst_n) begin
      foreach (outcomes[o]) outcomes[o].received.push_back({offered_data, offered_last, 64'(cycle)});
      words_received++;
      words_total++;
      if (offered_last === 1'b1) begin
        last_word_cycle.push_back(cycle);
        last_word_time = $realtime;
        last_word_total.push_back(words_total);
      end
      compare_words();
    end
    word_offered = 1'b0;
  end

  // an outcome still waiting for words, or sent more than it expects, is ruled out
  task automatic wait_drained(string when, int limit = 100000);
    longint unsigned start = cycle;
    while (!outcome_drained() && cycle - start <= limit) @(negedge clk);
    repeat (300) @(negedge clk);
    foreach (outcomes[o]) begin
      if (outcomes[o].expected.size() != 0)
        outcomes[o].differences.push_back($sformatf("%s: %0d expected words not sent after %0d cycles", when,
                                                    outcomes[o].expected.size(), cycle - start));
      else if (outcomes[o].received.size() != 0)
        outcomes[o].differences.push_back($sformatf("%s: %0d words sent beyond the expected stream", when,
                                                    outcomes[o].received.size()));
    end
    judge_outcomes();
    model.expected.delete();
    model.received.delete();
  endtask

  // register port host
  logic [31:0] read_data = '0;
  bit access_cut = 1'b0;
  bit access_ack_in_reset = 1'b0;
  realtime access_ack_time = 0.0;
  int reset_kind = 0;
  int reset_phase = PHASE_NONE;
  real reset_length_ns = RESET_MINIMUM_NS;
  int unsigned total_at_request = 0;
  int unsigned total_at_ack = 0;
  int unsigned received_at_request = 0;
  int unsigned received_at_ack = 0;
  bit core_reset_at_reg_edge = 1'b0;
  bit request_at_reg_edge = 1'b0;
  realtime core_reset_age = 0.0;
  int ack_rises = 0;
  logic ack_before = 1'b0;

  always @(posedge reg_clk) begin
    core_reset_at_reg_edge = core_in_reset();
    core_reset_age = $realtime - core_reset_time;
    request_at_reg_edge = reg_req === 1'b1;
  end

  // The port learns of a core reset two reg_clk edges late, so reg_ack can still rise in the first
  // two periods of one, for an access that the core performed before it.
  always @(negedge reg_clk) begin
    if (monitors_on) begin
      if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
        ack_rises++;
        if (core_reset_at_reg_edge && (rst_n || core_reset_age > 2.0 * reg_period_ns))
          fail($sformatf("reg_ack rose while the core is in reset, %0.1f ns after rst_n fell", core_reset_age));
        if (!request_at_reg_edge) fail("reg_ack rose with no request");
      end
      if (ack_low_until_request && reg_ack !== 1'b0)
        fail("reg_ack is not low after a register port reset");
      if (reg_rst_n && $isunknown(reg_ack)) fail("reg_ack is unknown");
    end
    ack_before = reg_ack;
  end

  function automatic real planned_offset(real low, real high, real fixed);
    return seeded ? random_real(low, high) : fixed;
  endfunction

  // A write of START, STACK_PLANES or a geometry register takes effect in one clk cycle from e1,
  // where the front end passes it to the core side, to the edge at which reg_ack rises. A
  // cam_first that the port takes in between may see it or not, so both outcomes are kept until
  // the ports tell them apart. Other writes are taken at the acknowledge.

  function automatic bit stack_write(logic [7:0] address, logic [31:0] data);
    return address == ADDR_CONTROL && data[0] || is_geometry(address);
  endfunction

  function automatic void begin_flight(logic [7:0] address, logic [31:0] data, realtime e1);
    write_flight = 1'b1;
    flight_address = address;
    flight_data = data;
    flight_e1 = e1;
    foreach (outcomes[o]) begin
      outcomes[o].write_landed = 1'b0;
      outcomes[o].landed_address = address;
      outcomes[o].landed_before_plane = -1;
    end
  endfunction

  // a write whose acknowledge rose in a core reset was performed before it, and the reset
  // replaced the value
  function automatic void land_write(bit performed);
    foreach (outcomes[o])
      if (!outcomes[o].write_landed) begin
        if (performed) outcomes[o].write_register(flight_address, flight_data);
        outcomes[o].write_landed = 1'b1;
      end
    write_flight = 1'b0;
  endfunction

  function automatic void write_outcomes(logic [7:0] address, logic [31:0] data, realtime ack_time, bit performed);
    if (stack_write(address, data)) begin
      land_write(performed);
      flight_ack = ack_time;
    end else if (performed) begin
      foreach (outcomes[o]) outcomes[o].write_register(address, data);
    end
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

  // REVISION is read in the first register port cycle after every reset release, ahead of any
  // access that the test has queued
  realtime reset_release_time = 0.0;

  always @(posedge rst_n or posedge reg_rst_n)
    if (rst_n === 1'b1 && reg_rst_n === 1'b1) begin
      revision_due = 1'b1;
      reset_release_time = $realtime;
      releases++;
    end

  // +revision=HEX replaces the kit's value, for a build whose wrapper holds other ties
  function automatic logic [31:0] expected_revision();
    if (revision_set) return revision_given;
    return kit == "sky130" ? 32'h0 : 32'h1;
  endfunction

  // this read leaves read_data and the word counts of the test's own accesses as they were
  logic [31:0] revision_data = '0;

  task automatic read_revision();
    realtime released = reset_release_time;
    revision_due = 1'b0;
    revision_active = 1'b1;
    if ($realtime - released < reg_period_ns) revision_first_cycle++;
    serve_access(1'b0, ADDR_REVISION, 32'h0, 0, PHASE_NONE, 1'b1);
    revision_active = 1'b0;
    if (access_cut) revision_cut++;
    else begin
      revision_reads++;
      if (revision_data !== expected_revision())
        fail($sformatf("REVISION reads 0x%08h after the reset released at %0.1f ns, expected 0x%08h on %s",
                       revision_data, released, expected_revision(), kit));
    end
  endtask

  initial forever begin
    int kind;
    int phase;
    wait (host_busy || revision_due);
    @(negedge reg_clk);
    if (revision_due) read_revision();
    else begin
      kind = reset_kind;
      phase = reset_phase;
      reset_kind = 0;
      reset_phase = PHASE_NONE;
      serve_access(host_write, host_address, host_data, kind, phase, 1'b0);
      host_busy = 1'b0;
    end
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

  // called at a falling reg_clk edge
  task automatic serve_access(bit write, logic [7:0] address, logic [31:0] data, int kind, int phase,
                              bit revision);
    realtime request_time;
    realtime ack_time = 1.0e12;
    realtime release_time = 1.0e12;
    real delay;
    int edges = -1;
    int core_before;
    int port_before;
    bit quiet;
    bit after_reset;
    bit ack_in_reset;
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
    if (write && stack_write(address, data)) begin_flight(address, data, request_time + 1.5 * reg_period_ns);
    ack_low_until_request = 1'b0;
    access_cut = 1'b0;
    if (!revision) begin
      access_ack_in_reset = 1'b0;
      total_at_request = words_total;
      received_at_request = words_received;
    end
    if (phase == PHASE_A)
      fork pulse_resets(kind, planned_offset(1.0, 55.0, 5.0), reset_length_ns); join_none
    if (phase == PHASE_SPLIT)
      fork split_reset(); join_none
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
      write_flight = 1'b0;
      reg_req = 1'b0;
      wait (reg_rst_n === 1'b1);
      if (kind != 0) check_phase(phase, request_time, ack_time, release_time);
      return;
    end
    ack_time = $realtime - reg_period_ns / 2.0;
    if (revision) revision_data = reg_rdata;
    else begin
      read_data = reg_rdata;
      total_at_ack = words_total;
      received_at_ack = words_received;
    end
    ack_in_reset = core_resets != core_before && core_reset_at_reg_edge;
    if (!revision) begin
      access_ack_in_reset = ack_in_reset;
      access_ack_time = ack_time;
    end
    if (write) write_outcomes(address, data, ack_time, !ack_in_reset);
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

  // what an outcome expects at a counter or at STATUS apart from FRAME_ERROR
  function automatic logic [31:0] outcome_register(dsr_outcome m, logic [7:0] address);
    logic [31:0] status = '0;
    case (address)
      ADDR_PLANE_COUNT: return m.plane_count;
      ADDR_SHORT_PLANE_COUNT: return m.short_plane_count;
      ADDR_DROPPED_BEAT_COUNT: return m.dropped_beat_count;
      default: begin
        status[STACK_ACTIVE] = m.stack_open;
        status[START_PENDING] = m.start_pending;
        status[RANGE_ERROR] = m.range_error;
        return status;
      end
    endcase
  endfunction

  task automatic check_outcomes(logic [7:0] address, string when, output logic [31:0] value);
    logic [31:0] expected;
    read_register(address, value);
    foreach (outcomes[o]) begin
      expected = outcome_register(outcomes[o], address);
      if (address == ADDR_STATUS && (value & ~(32'h1 << FRAME_ERROR)) !== expected)
        outcomes[o].differences.push_back($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h apart from FRAME_ERROR",
                                                    when, value, expected));
      else if (address != ADDR_STATUS && value !== expected)
        outcomes[o].differences.push_back($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", when, address,
                                                    value, expected));
    end
    judge_outcomes();
  endtask

  task automatic check_counters(string when);
    logic [31:0] value;
    check_outcomes(ADDR_PLANE_COUNT, when, value);
    check_outcomes(ADDR_SHORT_PLANE_COUNT, when, value);
    check_outcomes(ADDR_DROPPED_BEAT_COUNT, when, value);
    check_register(ADDR_VOXEL_WORD_COUNT, words_received, when);
  endtask

  // at rest: no beat in flight and every expected word sent
  task automatic check_status(string when);
    logic [31:0] value;
    check_outcomes(ADDR_STATUS, when, value);
    if (value[FRAME_ERROR] !== model.frame_error)
      note($sformatf("%s: FRAME_ERROR reads %b after %0d short planes and %0d dropped beats", when,
                     value[FRAME_ERROR], model.short_plane_count, model.dropped_beat_count));
  endtask

  task automatic check_reset_state(string when);
    check_register(ADDR_ID, IDENTIFIER, when);
    check_register(ADDR_REVISION, expected_revision(), when);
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
  realtime transfer_time = 0.0;
  realtime start_time[int];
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

  function automatic void outcomes_beat(bit first, logic [63:0] data);
    dsr_outcome originals[$];
    dsr_outcome twins[$];
    dsr_outcome twin;
    if (first && write_flight) begin
      if (reg_ack === 1'b1) land_write(1'b1);
      else if ($realtime > flight_e1)
        foreach (outcomes[o])
          if (!outcomes[o].write_landed) begin
            twin = outcomes[o].copy();
            twin.write_register(flight_address, flight_data);
            twin.write_landed = 1'b1;
            twin.landed_before_plane = camera_tag;
            originals.push_back(outcomes[o]);
            twins.push_back(twin);
          end
    end
    foreach (outcomes[o]) outcome_beat(outcomes[o], first, data);

    // a twin whose landing made no difference to this cam_first is the outcome in which the write
    // lands later
    foreach (twins[t]) begin
      outcome_beat(twins[t], first, data);
      if (landing_matters(originals[t], twins[t])) outcomes.push_back(twins[t]);
    end
  endfunction

  // a START that this cam_first took, or settings of a stack that it began
  function automatic bit landing_matters(dsr_outcome original, dsr_outcome twin);
    if (flight_address == ADDR_CONTROL) return !twin.start_pending;
    return twin.stack_open && twin.stack_plane == 0 &&
           (twin.active != original.active || twin.planes_left != original.planes_left);
  endfunction

  function automatic void outcome_beat(dsr_outcome m, bit first, logic [63:0] data);
    int needed = 0;
    int slab = 0;
    if (first) needed = release_offset(m, slab);
    m.camera_beat(first, data);
    if (!first) return;
    if (m.stack_open && m.stack_plane == 0) m.stack_first_plane = camera_tag;

    // the slab of the lanes' latest plane is the tail of the stream, and may have begun to leave
    if (slab == 0) m.release_words = m.words_checked + m.expected.size();
    else if (m.expected.size() < slab - needed) m.release_words = m.words_checked;
    else m.release_words = m.words_checked + m.expected.size() - slab + needed;
  endfunction

  // Rule 2 of the lane memory protocol lets a lane take row 0 of a new plane once the slab of its
  // latest plane has issued a gather above row 0, or has ended. This gives the words of that slab
  // up to the one with such a gather, or all of them, and the slab's size, 0 for the empty slab of
  // a stack's first plane, which starts only when the slab before it has left.
  function automatic int release_offset(dsr_outcome m, output int slab);
    position_t position[];
    slab = 0;
    if (m.lane_plane < 0 || m.stack_plane <= 0) return 0;
    slab = slab_words(m.active);
    row_walk(m.active, position);
    foreach (position[p])
      if (!position[p].zero && position[p].row >= 1) return p * grid_columns(m.active) + 1;
    return slab;
  endfunction

  // Held cam_first: the port takes it and cam_ready is low in the next cycle. The wait is counted
  // only once the voxel stream has sent the words that the lanes' credit for row 0 waits for,
  // because the walk of the slab before sets that time.
  bit first_taken = 1'b0;
  bit hold_watch = 1'b0;
  int hold_counted = 0;
  longint unsigned hold_cycle = 0;

  always @(negedge clk) begin
    if (!monitors_on || core_in_reset() || test_mode) begin
      first_taken = 1'b0;
      hold_watch = 1'b0;
    end else if (first_taken) begin
      first_taken = 1'b0;
      if (cam_ready === 1'b0) begin
        hold_watch = 1'b1;
        hold_counted = 0;
        hold_cycle = cycle;
        holds++;
      end
    end else if (hold_watch) begin
      if (cam_ready === 1'b1) begin
        hold_watch = 1'b0;
        if (hold_counted > hold_longest) hold_longest = hold_counted;
      end else if (release_words_sent()) begin
        hold_counted++;
        if (hold_counted > HOLD_BOUND) begin
          fail($sformatf("cam_first held since cycle %0d not let go within %0d cycles of the words its credit waits for",
                         hold_cycle, HOLD_BOUND));
          hold_watch = 1'b0;
        end
      end
    end
  end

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
    transfer_time = $realtime;
    if (first) begin
      first_beat_cycle.push_back(cycle);
      first_beat_words.push_back(words_total);
    end
    outcomes_beat(first, data);
    compare_words();
    if (first) first_taken = 1'b1;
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

  // the sweep holds one plane before its last complete row until release_time
  int gated_tag = -1;
  bit camera_gated = 1'b0;
  realtime release_time = 0.0;

  task automatic hold_last_row();
    release_time = 1.0e12;
    camera_gated = 1'b1;
    while ($realtime < release_time) @(negedge clk);
    camera_gated = 1'b0;
  endtask

  task automatic camera_plane(int rows, int tail, int extra, bit tight, bit settle);
    int tag = plane_tag++;
    camera_tag = tag;
    for (int r = 0; r < rows; r++) begin
      camera_row = r;
      if (tag == gated_tag && r == rows - 1) hold_last_row();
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
    start_time[tag] = transfer_time;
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
    logic [7:0] unmapped[20] = '{8'h05, 8'h06, 8'h07, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h1A, 8'h1B, 8'h1F,
                                 8'h20, 8'h24, 8'h3F, 8'h40, 8'h44, 8'h7F, 8'h80, 8'h84, 8'hA5, 8'hFF};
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
    write_register(ADDR_REVISION, 32'hFFFF_FFFF);
    check_register(ADDR_REVISION, expected_revision(), "REVISION after a write of ones");
    write_register(ADDR_REVISION, ~expected_revision());
    check_register(ADDR_REVISION, expected_revision(), "REVISION after a write of its complement");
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
    check_register(ADDR_REVISION, expected_revision(), "test mode");
    check_register(ADDR_GRID_SIZE, 32'h0000_243F, "test mode");
    write_register(ADDR_SHEAR, 32'h0012_3456);
    check_register(ADDR_SHEAR, 32'h0012_3456, "test mode");
  endtask

  // one access with a reset in one of its phases, then the outcome of interface.rst
  task automatic reset_case(int kind, int phase, bit write);
    logic [31:0] previous = 32'h0012_3400 + 32'(kind * 16 + phase);
    logic [31:0] value = 32'h0023_4500 + 32'(kind * 16 + phase);
    logic [31:0] seen;
    bit performed_before;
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

    // A core reset in the last two reg_clk periods of B may find the access performed, and reg_ack
    // then rises in the reset. Earlier in B it must not.
    performed_before = phase == PHASE_C || phase == PHASE_D || phase == PHASE_B_LATE && access_ack_in_reset;
    if (kind == CORE && access_ack_in_reset && (phase == PHASE_A || phase == PHASE_B_EARLY))
      fail($sformatf("%s: reg_ack rose in the reset, which fell more than two reg_clk periods before the acknowledge",
                     what));
    if (kind == CORE && phase == PHASE_B_LATE)
      $display("%s: reg_ack rose %s the reset", what, access_ack_in_reset ? "in" : "after");
    while (!rst_n || !reg_rst_n) @(negedge reg_clk);
    wait_cycles(30);
    if (!write) begin
      if (kind == CORE && !performed_before && read_data !== 32'h40)
        fail($sformatf("%s: read 0x%08h, expected the reset value 0x40", what, read_data));
      if (kind == CORE && performed_before && read_data !== 32'h7)
        fail($sformatf("%s: read 0x%08h, expected 0x7%s", what, read_data,
                       phase == PHASE_B_LATE ? ", as reg_ack rose in the reset" : ""));
      return;
    end
    read_register(ADDR_U_START, seen);
    case (kind)
      CORE:
        if (performed_before) begin
          if (seen !== 32'h8000)
            fail($sformatf("%s: U_START 0x%08h, expected the reset value%s", what, seen,
                           phase == PHASE_B_LATE ? ", as reg_ack rose in the reset" : ""));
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
    foreach (outcomes[o]) outcomes[o].write_register(ADDR_U_START, seen);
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

  // A core reset against one reg_clk edge E of an access. rst_n falls just before E, so that every
  // flop takes its value under reset there, and right after E the storage elements of one subset are
  // given the value that they would have taken at E without the reset. Which elements sample a net
  // that the reset changes between edges is a fact of each RTL, kept in a map that a define picks.
  localparam int SPLIT_E1 = 0;
  localparam int SPLIT_ACK = 1;

  int split_point = SPLIT_E1;
  int unsigned split_subset = 0;
  bit split_cut = 1'b0;
  realtime split_release_time = 0.0;

`ifdef DSR_SPLIT_1_2
`include "split_1.2.svh"
`elsif DSR_SPLIT_1_3
`include "split_1.3.svh"
`else
  localparam string SPLIT_MAP = "";

  function automatic int split_elements(int point);
    return 0;
  endfunction

  function automatic string split_element(int point, int index);
    return "";
  endfunction

  function automatic bit split_armed(int point);
    return 1'b0;
  endfunction

  function automatic void split_sample(int point);
  endfunction

  task automatic split_deposit(int point, int unsigned subset);
  endtask

  function automatic string split_values(int point);
    return "";
  endfunction
`endif

  function automatic string split_name(int point, bit write, int unsigned subset);
    string names = "";
    for (int i = 0; i < split_elements(point); i++)
      if (subset[i]) names = {names, names == "" ? "" : ",", split_element(point, i)};
    return $sformatf("%s %s {%s}", point == SPLIT_E1 ? "e1" : "ack", write ? "write" : "read", names);
  endfunction

  // started with the request, and ends once the core has left the reset
  task automatic split_reset();
    realtime dropped;
    split_cut = 1'b0;
    for (int edges = 0; !split_armed(split_point); edges++) begin
      if (edges > 20) begin
        fail($sformatf("the %s edge of the access did not come", split_point == SPLIT_E1 ? "e1" : "acknowledge"));
        return;
      end
      @(negedge reg_clk);
    end
    #(reg_period_ns / 2.0 - 1.5);
    split_sample(split_point);
    #0.5;
    rst_n = 1'b0;
    dropped = $realtime;
    reset_change_time = $realtime;
    reset_assert_time = $realtime;
    @(posedge reg_clk);
    #0.5;
    split_deposit(split_point, split_subset);
    split_cut = 1'b1;
    #(dropped + RESET_MINIMUM_NS - $realtime);
    away_from_edges();
    rst_n = 1'b1;
    reset_change_time = $realtime;
    split_release_time = $realtime;
    wait_cycles(2);
  endtask

  // One access cut at its e1 or at the edge at which reg_ack rises, then the host's next accesses.
  // A cut at e1 must give B's outcome. A cut at the acknowledge may give B's or C's, which the time
  // of reg_ack tells apart: after the core has left the reset for B, in the reset for C.
  task automatic split_case(int point, bit write, int unsigned subset, output bit passed);
    int errors_before = errors;
    int rises;
    bit performed_before;
    logic [31:0] value;
    string what = split_name(point, write, subset);

    pulse_resets(BOTH, 3.0, RESET_MINIMUM_NS);
    wait_cycles(30);
    if (!write) write_register(ADDR_STACK_PLANES, 32'h7);
    write_register(ADDR_GRID_SIZE, 32'h0000_1234);
    if (!write) check_register(ADDR_GRID_SIZE, 32'h0000_1234, {"SPLIT ", what, ": before the cut read"});

    rises = ack_rises;
    split_point = point;
    split_subset = subset;
    reset_kind = 0;
    reset_phase = PHASE_SPLIT;
    if (write) write_register(ADDR_STACK_PLANES, 32'h7);
    else read_register(ADDR_STACK_PLANES, value);
    if (!split_cut) fail($sformatf("SPLIT %s: the access was not cut", what));
    performed_before = access_ack_in_reset;
    if (point == SPLIT_E1 && performed_before)
      fail($sformatf("SPLIT %s: reg_ack rose in the reset for an access cut at e1", what));
    if (!performed_before && access_ack_time < split_release_time)
      fail($sformatf("SPLIT %s: reg_ack rose at %0.1f ns, before the core left the reset at %0.1f ns", what,
                     access_ack_time, split_release_time));
    if (ack_rises != rises + 1)
      fail($sformatf("SPLIT %s: reg_ack rose %0d times for the cut access", what, ack_rises - rises));
    if (!write && value !== (performed_before ? 32'h7 : 32'h40))
      fail($sformatf("SPLIT %s: the cut read returned 0x%08h, expected 0x%08h as reg_ack rose %s the reset", what,
                     value, performed_before ? 32'h7 : 32'h40, performed_before ? "in" : "after"));

    // the next accesses are answered by their own acknowledge, the first maybe raised in the reset
    check_register(ADDR_GRID_SIZE, 32'h0000_243F, {"SPLIT ", what, ": next access"});
    check_register(ADDR_STACK_PLANES, write && !performed_before ? 32'h7 : 32'h40, {"SPLIT ", what, ": after the reset"});
    check_register(ADDR_ID, IDENTIFIER, {"SPLIT ", what, ": after the reset"});
    write_register(ADDR_U_START, 32'h0001_3579);
    check_register(ADDR_U_START, 32'h0001_3579, {"SPLIT ", what, ": after the reset"});
    while (!rst_n) @(negedge reg_clk);
    passed = errors == errors_before;
    $display("SPLIT %s: %s, reg_ack %s, %s", what, passed ? "PASS" : "FAIL",
             performed_before ? "in the reset (C)" : "after the reset (B)", split_values(point));
  endtask

  // +test=reset_split
  task automatic test_reset_split();
    int total = 0;
    int run = 0;
    int failed = 0;
    bit passed;
    if (SPLIT_MAP == "") begin
      fail("reset_split needs the split map of the RTL, DSR_SPLIT_1_2 or DSR_SPLIT_1_3");
      return;
    end
    $display("SPLIT MAP RTL %s: e1 %0d elements, acknowledge %0d elements", SPLIT_MAP, split_elements(SPLIT_E1),
             split_elements(SPLIT_ACK));
    start_up();
    for (int point = SPLIT_E1; point <= SPLIT_ACK; point++)
      for (int write = 1; write >= (point == SPLIT_E1 ? 1 : 0); write--) begin
        total += 1 << split_elements(point);
        for (int unsigned subset = 0; subset < (1 << split_elements(point)); subset++) begin
          split_case(point, write[0], subset, passed);
          run++;
          if (!passed) failed++;
        end
      end
    reset_phase = PHASE_NONE;
    $display("SPLIT SUBSETS %0d of %0d run, %0d failed", run, total, failed);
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

  // +test=revision
  task automatic test_revision();
    logic [7:0] neighbours[8] = '{8'h05, 8'h06, 8'h07, 8'h0C, 8'h24, 8'h44, 8'h84, 8'hC4};
    start_up();
    check_register(ADDR_REVISION, expected_revision(), "after start-up");
    check_register(ADDR_ID, IDENTIFIER, "beside REVISION");
    check_register(ADDR_V_ROW_INC, reset_settings().v_row_inc, "beside REVISION");
    foreach (neighbours[i]) check_register(neighbours[i], 32'h0, "unmapped address beside REVISION");
    foreach (neighbours[i]) write_register(neighbours[i], 32'hFFFF_FFFF);
    write_register(ADDR_REVISION, 32'hFFFF_FFFF);
    check_register(ADDR_REVISION, expected_revision(), "REVISION after a write of ones");
    write_register(ADDR_REVISION, 32'h0);
    check_register(ADDR_REVISION, expected_revision(), "REVISION after a write of zeros");
    foreach (neighbours[i]) check_register(neighbours[i], 32'h0, "unmapped address after a write");

    // each reset alone, then both
    pulse_resets(CORE, 3.0, RESET_MINIMUM_NS);
    check_register(ADDR_ID, IDENTIFIER, "after a core reset");
    pulse_resets(PORT, 3.0, RESET_MINIMUM_NS);
    check_register(ADDR_ID, IDENTIFIER, "after a port reset");
    pulse_resets(BOTH, 3.0, RESET_MINIMUM_NS);
    check_reset_state("after the resets of the revision run");
    if (revision_reads < 4) fail($sformatf("REVISION read after only %0d resets", revision_reads));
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
    start_up();
    geometry_sets();
  endtask

  task automatic geometry_sets();
    settings_t first;
    settings_t second;
    settings_t fine;
    int base;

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

    // Bits 5:0 of every start and increment lie below the 10 fraction bits that reach the taps
    // and act only through carries. Starts with these bits all set and increments whose low bits
    // are odd sweep every carry phase across a row.
    fine = standard(3);
    fine.u_start = 32'h0000_41BF;
    fine.u_col_inc = 32'h0000_FC15;
    fine.v_start = 32'h0000_6A3F;
    fine.v_row_inc = 32'h0001_A3B7;
    fine.w_start = 32'h0000_2C7F;
    fine.w_row_inc = 32'h0000_5B1B;
    fine.shear = 32'h0000_3F3F;
    start_stack(fine);
    send_planes(3);
    camera_wait();
    wait_drained("low fraction bits");
    check_settings(fine, "low fraction bits");
    check_counters("low fraction bits");
    check_status("low fraction bits");
  endtask

  // +test=geometry_begin
  // Stack B begins while the last slab of stack A is held in the block, and the geometry and
  // STACK_PLANES are written before B's lanes are loaded. B must run with the settings in force
  // when it began. The load sweep, the window sweep and the geometry run follow.
  task automatic test_geometry_begin();
    settings_t first;
    settings_t second;
    logic [31:0] value;
    int unsigned words;
    int base;
    start_up();

    first = standard(2);
    first.grid_size = 32'h0000_0F1F;
    first.u_start = 32'h0000_C000;
    first.u_col_inc = 32'h0001_8000;
    first.v_start = 32'h0001_4000;
    first.v_row_inc = 32'h0003_C000;
    first.w_start = 32'h0000_2000;
    first.w_row_inc = 32'h0000_5000;
    first.shear = 32'h0000_6000;
    second = standard(3);
    second.grid_size = 32'h0001_0B27;
    second.u_start = 32'h0001_2000;
    second.u_col_inc = 32'h0001_3000;
    second.v_start = 32'h0000_8000;
    second.v_row_inc = 32'h0004_8000;
    second.v_step_inc = 32'h0000_C000;
    second.w_start = 32'h0000_1000;
    second.w_row_inc = 32'h0000_4000;
    second.w_step_inc = 32'h0000_8000;
    second.shear = 32'h0000_A000;

    // stack A, with the start of B written while A's second plane streams
    words = words_total;
    word_limit = words + slab_words(first) / 2;
    ready_mode = 3;
    start_stack(first);
    base = plane_tag;
    send_planes(2);
    wait_camera(base + 1, 5);
    write_register(ADDR_CONTROL, 32'h1);

    // the frame writer has stopped half way through A's slab when plane 2 begins B
    send_plane();
    while (!start_cycle.exists(base + 2)) @(negedge clk);
    wait_plane_count(3, "plane 2 after stack A");
    read_register(ADDR_STATUS, value);
    if (value[STACK_ACTIVE] !== 1'b1 || value[START_PENDING] !== 1'b0)
      fail($sformatf("STATUS reads 0x%08h once plane 2 has begun stack B, expected STACK_ACTIVE and no START_PENDING",
                     value));
    write_settings(second);
    if (words_total != word_limit || model.expected.size() == 0)
      fail($sformatf("stack A's slab was not held in the block while the geometry was written: %0d of %0d words sent",
                     words_total - words, slab_words(first)));
    ready_mode = 0;
    send_plane();
    send_plane(0, 1);
    camera_wait();
    wait_drained("stack B with the geometry written behind its first plane");
    check_counters("stack B with the geometry written behind its first plane");
    check_status("stack B with the geometry written behind its first plane");

    // the next stack takes the new settings
    write_register(ADDR_CONTROL, 32'h1);
    send_planes(3);
    camera_wait();
    wait_drained("stack after stack B");
    check_settings(second, "stack after stack B");
    check_counters("stack after stack B");
    check_status("stack after stack B");

    sweep_load();
    sweep_window();
    geometry_sets();
  endtask

  task automatic wait_plane_count(int unsigned count, string when);
    logic [31:0] value;
    for (int i = 0; i < 100; i++) begin
      read_register(ADDR_PLANE_COUNT, value);
      if (value == count) return;
    end
    fail($sformatf("%s: PLANE_COUNT reads %0d, expected %0d", when, value, count));
  endtask

  // Stack A of two planes holds its slab in the block but for the last word, and stack B begins.
  // That word leaves step cycles after e1 of a write to one register, and B's lanes are loaded
  // right after it, so the steps move the load across the write's window. The write goes to the
  // geometry registers in turn and to STACK_PLANES, and is undone once B's second plane has begun.
  // Planes have three rows, which the grids below never read beyond.
  int load_first = -18;
  int load_last = 13;

  task automatic sweep_load();
    settings_t s;
    settings_t other;
    logic [7:0] address;
    logic [31:0] value;
    int base;
    int index = 0;
    realtime request;
    realtime e1;
    real left;
    real earliest = 1.0e9;
    real latest = -1.0e9;

    s = standard(2);
    s.grid_size = 32'h0001_010F;
    s.u_start = 32'h0000_4000;
    s.u_col_inc = 32'h0001_4000;
    s.v_start = 32'h0000_6000;
    s.v_row_inc = 32'h0000_8000;
    s.v_step_inc = 32'h0000_2000;
    s.w_start = 32'h0000_C000;
    s.w_row_inc = 32'h0000_1000;
    s.w_step_inc = 32'h0000_6000;
    s.shear = 32'h0000_4000;
    other.grid_size = 32'h0001_0117;
    other.u_start = 32'h0002_8000;
    other.u_col_inc = 32'h0002_2000;
    other.v_start = 32'h0000_E000;
    other.v_row_inc = 32'h0000_C000;
    other.v_step_inc = 32'h0000_1000;
    other.w_start = 32'h0000_4000;
    other.w_row_inc = 32'h0000_3000;
    other.w_step_inc = 32'h0000_2000;
    other.shear = 32'h0000_2000;
    other.stack_planes = 32'h3;
    write_settings(s);
    void'($value$plusargs("load_first=%d", load_first));
    void'($value$plusargs("load_last=%d", load_last));
    for (int step = load_first; step <= load_last; step++) begin
      address = index % 2 == 0 ? ADDR_GRID_SIZE + 8'((index / 2) % 10) : ADDR_STACK_PLANES;
      value = get_setting(other, address);
      index++;

      // A begins while the previous B still takes its last plane
      write_register(ADDR_CONTROL, 32'h1);
      base = plane_tag;
      send_plane(3);
      while (!start_cycle.exists(base)) @(negedge clk);
      word_limit = words_total + model.expected.size() + slab_words(s) - 1;
      ready_mode = 3;
      write_register(ADDR_CONTROL, 32'h1);
      send_plane(3);
      send_plane(3);
      send_plane(3);
      while (!resume_cycle.exists(base + 2) || words_total < word_limit) begin
        @(negedge clk);
        if (cycle - start_cycle[base] > 20000) begin
          fail($sformatf("load sweep step %0d: stack B did not begin with one word of A held", step));
          break;
        end
      end

      // the request goes out at a falling reg_clk edge at least 40 cycles ahead
      request = reg_edge_time + (reg_clk ? 0.5 : 1.0) * reg_period_ns;
      while (request < $realtime + 40.0 * period_ns) request += reg_period_ns;
      e1 = request + 1.5 * reg_period_ns;
      fork release_last_word(e1 + step * period_ns); join_none
      #(request - reg_period_ns / 2.0 - $realtime);
      write_register(address, value);
      while (ready_mode != 0 || words_total < word_limit + 1) @(negedge clk);
      left = (last_word_time - e1) / period_ns;
      if (left < step - 0.01 || left > step + 1.01)
        fail($sformatf("load sweep step %0d: A's last word left %0.1f cycles after e1", step, left));
      if ((flight_ack - e1) / period_ns < earliest) earliest = (flight_ack - e1) / period_ns;
      if ((flight_ack - e1) / period_ns > latest) latest = (flight_ack - e1) / period_ns;
      $display("load sweep step %0d: write of 0x%08h to 0x%02h, A's last word %0.1f and reg_ack %0.1f cycles after e1",
               step, value, address, left, (flight_ack - e1) / period_ns);
      while (!resume_cycle.exists(base + 3)) @(negedge clk);
      write_register(address, get_setting(s, address));
    end
    send_plane(0, 1);
    camera_wait();
    wait_drained("load sweep");
    check_settings(s, "load sweep");
    check_counters("load sweep");
    check_status("load sweep");
    if (model.range_error) fail("the load sweep's grids gave row-rule zeros");
    $display("load sweep: A's last word from %0d to %0d cycles after e1, reg_ack from %0.1f to %0.1f cycles after it",
             load_first, load_last, earliest, latest);
  endtask

  // A write of GRID_SIZE or STACK_PLANES whose window meets the cam_first that begins a stack. The
  // camera holds that cam_first and lets it go step cycles after e1 of the write, from before the
  // window to two steps after reg_ack. Inside the window the stack may take either value, and the
  // number of words tells which. Two one-beat planes follow the stack's two short planes, so that a
  // third plane would show.
  localparam int WINDOW_STEPS = 40;
  int window_first = -3;

  task automatic sweep_window();
    string regions[3] = '{"before e1", "inside the window", "after reg_ack"};
    int reached[3] = '{0, 0, 0};
    settings_t s;
    logic [7:0] address;
    logic [31:0] value;
    int base;
    int index = 0;
    realtime request;
    realtime e1;
    real taken;
    real acknowledged;
    string when;
    string value_taken;

    s = standard(2);
    s.grid_size = 32'h0000_000F;
    s.v_start = 32'h0000_4000;
    write_settings(s);
    void'($value$plusargs("window_first=%d", window_first));
    for (int step = window_first; reached[2] < 2 && step < window_first + WINDOW_STEPS; step++) begin
      address = index % 2 == 0 ? ADDR_GRID_SIZE : ADDR_STACK_PLANES;
      case (index % 4)
        0: value = 32'h0000_0017;
        1: value = 32'h3;
        2: value = 32'h0000_000F;
        default: value = 32'h2;
      endcase
      index++;
      when = $sformatf("window sweep step %0d", step);
      write_register(ADDR_CONTROL, 32'h1);
      base = plane_tag;
      gated_tag = base;
      send_plane(1);
      send_plane(2);
      send_plane(0, 1);
      send_plane(0, 1);

      // the request goes out at a falling reg_clk edge at least 40 cycles ahead
      wait (camera_gated);
      request = reg_edge_time + (reg_clk ? 0.5 : 1.0) * reg_period_ns;
      while (request < $realtime + 40.0 * period_ns) request += reg_period_ns;
      e1 = request + 1.5 * reg_period_ns;
      release_time = e1 + (step - 0.5) * period_ns;
      #(request - reg_period_ns / 2.0 - $realtime);
      write_register(address, value);
      camera_wait();
      wait_drained(when);

      taken = (start_time[base] - e1) / period_ns;
      acknowledged = (flight_ack - e1) / period_ns;
      if (taken < 0.0) reached[0]++;
      else if (taken < acknowledged) reached[1]++;
      else reached[2]++;
      if (outcomes.size() > 1) value_taken = "either value, which the words do not tell apart";
      else if (taken >= acknowledged || model.landed_before_plane == base) value_taken = "the new value";
      else value_taken = "the old value";
      $display("%s: write of 0x%08h to 0x%02h, cam_first %0.1f and reg_ack %0.1f cycles after e1, stack took %s",
               when, value, address, taken, acknowledged, value_taken);
    end
    gated_tag = -1;
    check_counters("window sweep");
    check_status("window sweep");
    foreach (regions[r])
      if (reached[r] == 0) fail($sformatf("no step of the window sweep took the cam_first %s", regions[r]));
  endtask

  // the word leaves at the first rising clk edge from the given time on
  task automatic release_last_word(realtime at);
    @(posedge clk);
    while ($realtime + period_ns < at) @(posedge clk);
    #(period_ns / 4.0);
    ready_mode = 0;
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
  // The dropped_first sweep follows.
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
    sweep_dropped_first();
  endtask

  // Run dropped_first once for every clk cycle at which the START window can open, from a window
  // that closes before the cutting cam_first to one that opens after the next cam_first. Each step
  // is a stack of a complete plane with no gap after row 63 and a plane cut at beat 1 by a
  // cam_first that no stack takes, so that lane 3 still writes row 63. The START then begins a
  // stack of two planes. Every plane after the cut has one beat but the fifth, whose four rows give
  // the slab of each outcome other words. A start taken by the next cam_first brings its plane a
  // close while lane 3 still waits to begin and end the cut plane, unless the cutting cam_first was
  // held for every lane's credit.
  localparam real SWEEP_WATCHDOG_US = 6000.0;
  int sweep_first = -20;
  int sweep_last = 32;

  // from the camera's release before row 63 to the cutting cam_first: row 63, the beat of the cut
  // plane, and half a cycle to the rising edge
  localparam real SWEEP_LEAD_CYCLES = 65.5;

  task automatic sweep_dropped_first();
    string regions[5] = '{"closes before the cutting cam_first", "holds the cutting cam_first",
                          "lies between the two cam_firsts", "holds the next cam_first",
                          "opens after the next cam_first"};
    int reached[5] = '{0, 0, 0, 0, 0};
    settings_t s;
    string when;
    string taken;
    int base;
    realtime request;
    real opens;
    real closes;
    real next;

    s = standard(2);
    s.grid_size = 32'h0;
    s.v_start = 32'h0002_0000;
    write_settings(s);
    void'($value$plusargs("sweep_first=%d", sweep_first));
    void'($value$plusargs("sweep_last=%d", sweep_last));
    for (int step = sweep_first; step <= sweep_last; step++) begin
      when = $sformatf("dropped_first with the START window at %0d", step);
      write_register(ADDR_CONTROL, 32'h1);
      base = plane_tag;
      gated_tag = base;
      send_plane(PLANE_ROWS, 0, 0, 1'b1);
      repeat (3) send_plane(0, 1);
      send_plane(4);
      repeat (3) send_plane(0, 1);

      // The request goes out at a falling reg_clk edge at least 120 cycles ahead, and the camera
      // resumes at the falling clk edge that puts the cutting cam_first step cycles before e1.
      wait (camera_gated);
      request = reg_edge_time + (reg_clk ? 0.5 : 1.0) * reg_period_ns;
      while (request < $realtime + 120.0 * period_ns) request += reg_period_ns;
      release_time = request + 1.5 * reg_period_ns - (step + SWEEP_LEAD_CYCLES + 0.5) * period_ns;
      #(request - reg_period_ns / 2.0 - $realtime);
      write_register(ADDR_CONTROL, 32'h1);
      camera_wait();
      wait_drained(when);
      check_counters(when);
      check_status(when);

      // the window in cycles from the cutting cam_first, plane 2 of the step
      opens = (flight_e1 - start_time[base + 2]) / period_ns;
      closes = (flight_ack - start_time[base + 2]) / period_ns;
      next = (start_time[base + 3] - start_time[base + 2]) / period_ns;
      if (closes < 0.0) reached[0]++;
      else if (opens < 0.0) reached[1]++;
      else if (closes < next) reached[2]++;
      if (opens >= 0.0 && opens < next && closes >= next) reached[3]++;
      if (opens >= next) reached[4]++;
      taken = "";
      foreach (outcomes[o]) taken = {taken, o == 0 ? "" : " or ", $sformatf("%0d", outcomes[o].stack_first_plane - base)};
      $display("%s: START window %0.1f to %0.1f cycles from the cutting cam_first, next cam_first at %0.1f, %s",
               when, opens, closes, next, {"stack begun by plane ", taken});
    end
    gated_tag = -1;
    foreach (regions[r])
      if (reached[r] == 0) fail($sformatf("no step of the sweep had a START window that %s", regions[r]));
    $display("sweep steps by window: %0d before, %0d over the cutting cam_first, %0d between, %0d over the next, %0d after",
             reached[0], reached[1], reached[2], reached[3], reached[4]);
  endtask

  initial begin
    model = new();
    outcomes = '{model};
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("kit=%s", kit));
    if (kit != "ihp" && kit != "sky130") fail($sformatf("unknown kit %s", kit));
    revision_set = $value$plusargs("revision=%h", revision_given);
    seeded = $value$plusargs("seed=%d", seed);
    if (test_name == "two_closes" || test_name == "dropped_first") watchdog_us = SWEEP_WATCHDOG_US;
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0) random_state = 1;
    $display("run %s seed %0d on %s, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, kit, period_ns, reg_period_ns);
    if (revision_set) $display("REVISION expected 0x%08h from +revision", revision_given);
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "revision": test_revision();
      "resets": test_resets();
      "reset_split": test_reset_split();
      "framing": test_framing();
      "stalls": test_stalls();
      "range": test_range();
      "geometry": test_geometry();
      "geometry_begin": test_geometry_begin();
      "load_sweep": begin
        start_up();
        sweep_load();
      end
      "window_sweep": begin
        start_up();
        sweep_window();
      end
      "stacks": test_stacks();
      "credit": test_credit();
      "two_closes": test_two_closes();
      "dropped_first": begin
        start_up();
        sweep_dropped_first();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
