# a pix_close forced into lane 3 for one cycle while its close of an unseen plane waits
/^  dsr_model model;$/a\
\
  initial begin\
    wait (dut.u_lane3.u_close_monitor.empty_pending === 1'b1);\
    @(negedge clk);\
    force dut.u_lane3.pix_close = 1'b1;\
    @(negedge clk);\
    release dut.u_lane3.pix_close;\
  end
