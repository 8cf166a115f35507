module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ERROR_LINES = 20;

  cycle_match_tb u_workload ();

  // resets act once each has been low for two edges of its clock
  int core_edges = 0;
  int port_edges = 0;
  int errors = 0;
  int checked_cycles = 0;
  int checked_words = 0;
  int checked_reads = 0;

  always @(posedge u_workload.clk)
    if (u_workload.rst_n === 1'b0 || core_edges >= 2) core_edges = core_edges < 2 ? core_edges + 1 : 2;

  always @(posedge u_workload.reg_clk)
    if (u_workload.reg_rst_n === 1'b0 || port_edges >= 2) port_edges = port_edges < 2 ? port_edges + 1 : 2;

  function automatic void unknown(string what);
    errors++;
    if (errors <= ERROR_LINES) $display("CHECK FAIL %s unknown at %0.1f ns, cycle %0d", what, $realtime, u_workload.cycle);
  endfunction

  always @(negedge u_workload.clk) begin
    if (core_edges >= 2) begin
      checked_cycles++;
      if ($isunknown(u_workload.cam_ready)) unknown("cam_ready");
      if ($isunknown(u_workload.vox_valid)) unknown("vox_valid");
      if ($isunknown(u_workload.vox_last)) unknown("vox_last");
      if (u_workload.vox_valid === 1'b1) begin
        checked_words++;
        if ($isunknown(u_workload.vox_data)) unknown("vox_data with vox_valid");
      end
    end
  end

  always @(negedge u_workload.reg_clk) begin
    if (port_edges >= 2) begin
      if ($isunknown(u_workload.reg_ack)) unknown("reg_ack");
      if (u_workload.reg_ack === 1'b1 && u_workload.reg_write === 1'b0) begin
        checked_reads++;
        if ($isunknown(u_workload.reg_rdata)) unknown("reg_rdata after a read");
      end
    end
  end

  final begin
    $display("CHECK four-state: %0d cycles, %0d valid words, %0d cycles with read data, %0d unknown values",
             checked_cycles, checked_words, checked_reads, errors);
    if (checked_cycles == 0 || checked_words == 0 || checked_reads == 0) $display("CHECK FAIL nothing was checked");
  end

endmodule
