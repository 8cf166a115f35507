module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  cycle_match_tb u_workload ();

  int limit = 8;
  int counts [2][0:31];
  int maximum = 0;
  int gathers = 0;
  bit failed = 1'b0;

  initial begin
    void'($value$plusargs("latency_limit=%d", limit));
    foreach (counts[kind, i]) counts[kind][i] = 0;
  end

  task automatic add(int lane, int latency, bit straddle);
    gathers++;
    if (latency > maximum) maximum = latency;
    counts[straddle][latency > 31 ? 31 : latency]++;
    if (latency > limit && !failed) begin
      $display("CHECK FAIL lane %0d: a %s gather took %0d cycles to the voxel port at cycle %0d",
               lane, straddle ? "straddled" : "single", latency, u_workload.cycle);
      failed = 1'b1;
    end
  endtask

  function automatic void probe_failed(int lane, string message);
    if (!failed) $display("CHECK FAIL lane %0d: %s at cycle %0d", lane, message, u_workload.cycle);
    failed = 1'b1;
  endfunction

  function automatic void check_drained(int lane, int left);
    if (left != 0) probe_failed(lane, $sformatf("%0d voxels never reached the port", left));
  endfunction

  // one probe a lane, wired by name into the RTL
  latency_probe #(.LANE(0)) u_probe0 (
    .clk                   (u_workload.clk),
    .issue_valid           (u_workload.dut.u_lane0.u_gather_scheduler.issue_valid),
    .issue_zero            (u_workload.dut.u_lane0.u_gather_scheduler.issue_zero),
    .issue_straddle_first  (u_workload.dut.u_lane0.u_gather_scheduler.issue_straddle_first),
    .issue_straddle_second (u_workload.dut.u_lane0.u_gather_scheduler.issue_straddle_second),
    .read_enable           (u_workload.dut.u_lane0.u_bank0.read_enable),
    .vox_valid             (u_workload.dut.u_lane0.vox_valid),
    .cycle                 (u_workload.cycle)
  );

  latency_probe #(.LANE(1)) u_probe1 (
    .clk                   (u_workload.clk),
    .issue_valid           (u_workload.dut.u_lane1.u_gather_scheduler.issue_valid),
    .issue_zero            (u_workload.dut.u_lane1.u_gather_scheduler.issue_zero),
    .issue_straddle_first  (u_workload.dut.u_lane1.u_gather_scheduler.issue_straddle_first),
    .issue_straddle_second (u_workload.dut.u_lane1.u_gather_scheduler.issue_straddle_second),
    .read_enable           (u_workload.dut.u_lane1.u_bank0.read_enable),
    .vox_valid             (u_workload.dut.u_lane1.vox_valid),
    .cycle                 (u_workload.cycle)
  );

  latency_probe #(.LANE(2)) u_probe2 (
    .clk                   (u_workload.clk),
    .issue_valid           (u_workload.dut.u_lane2.u_gather_scheduler.issue_valid),
    .issue_zero            (u_workload.dut.u_lane2.u_gather_scheduler.issue_zero),
    .issue_straddle_first  (u_workload.dut.u_lane2.u_gather_scheduler.issue_straddle_first),
    .issue_straddle_second (u_workload.dut.u_lane2.u_gather_scheduler.issue_straddle_second),
    .read_enable           (u_workload.dut.u_lane2.u_bank0.read_enable),
    .vox_valid             (u_workload.dut.u_lane2.vox_valid),
    .cycle                 (u_workload.cycle)
  );

  latency_probe #(.LANE(3)) u_probe3 (
    .clk                   (u_workload.clk),
    .issue_valid           (u_workload.dut.u_lane3.u_gather_scheduler.issue_valid),
    .issue_zero            (u_workload.dut.u_lane3.u_gather_scheduler.issue_zero),
    .issue_straddle_first  (u_workload.dut.u_lane3.u_gather_scheduler.issue_straddle_first),
    .issue_straddle_second (u_workload.dut.u_lane3.u_gather_scheduler.issue_straddle_second),
    .read_enable           (u_workload.dut.u_lane3.u_bank0.read_enable),
    .vox_valid             (u_workload.dut.u_lane3.vox_valid),
    .cycle                 (u_workload.cycle)
  );

  final begin
    if (gathers == 0) probe_failed(0, "no gather was seen");
    check_drained(0, u_probe0.issued.size());
    check_drained(1, u_probe1.issued.size());
    check_drained(2, u_probe2.issued.size());
    check_drained(3, u_probe3.issued.size());
    for (int i = 0; i < 32; i++)
      if (counts[0][i] != 0 || counts[1][i] != 0)
        $display("CHECK latency %0d cycles: %0d single, %0d straddled gathers", i, counts[0][i], counts[1][i]);
    $display("CHECK latency: %0d gathers in four lanes, maximum %0d cycles, limit %0d", gathers, maximum, limit);
  end

endmodule

module latency_probe #(
  parameter int LANE = 0
) (
  input logic        clk,
  input logic        issue_valid,
  input logic        issue_zero,
  input logic        issue_straddle_first,
  input logic        issue_straddle_second,
  input logic        read_enable,
  input logic        vox_valid,
  input int unsigned cycle
);

  // issue edges of the voxels in flight, oldest first, zero voxels marked
  int unsigned issued [$];
  bit zero [$];
  bit straddled [$];
  bit read_pending = 1'b0;

  // sampled between edges: registered issue flags describe the last edge,
  // the read enable the next one
  always @(negedge clk) begin
    if (issue_valid === 1'b1 && issue_zero === 1'b0 && read_pending !== 1'b1)
      latency_tb.probe_failed(LANE, "an issue slot without a bank read");
    if (issue_valid === 1'b1 && issue_straddle_second !== 1'b1) begin
      issued.push_back(cycle);
      zero.push_back(issue_zero === 1'b1);
      straddled.push_back(issue_straddle_first === 1'b1);
    end
    if (vox_valid === 1'b1) begin
      if (issued.size() == 0) begin
        latency_tb.probe_failed(LANE, "a voxel without an issue");
      end else begin
        if (!zero[0]) latency_tb.add(LANE, cycle - issued[0], straddled[0]);
        void'(issued.pop_front());
        void'(zero.pop_front());
        void'(straddled.pop_front());
      end
    end
    read_pending = read_enable;
  end

endmodule
