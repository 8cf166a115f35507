module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // shift clock, 20 MHz
  localparam real PERIOD_NS = 50.0;

`ifdef SCAN_TOP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int ERROR_LINES = 10;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = !clk;

`ifdef SCAN_TOP
  isabela_dsr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cam_valid (1'b0),
    .cam_ready (),
    .cam_data  (64'd0),
    .cam_first (1'b0),
    .vox_valid (),
    .vox_ready (1'b0),
    .vox_data  (),
    .vox_last  (),
    .reg_clk   (1'b0),
    .reg_rst_n (rst_n),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  dsr_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pix_valid  (1'b0),
    .pix_ready  (),
    .pix_data   (64'd0),
    .pix_first  (1'b0),
    .pix_close  (1'b0),
    .cfg_valid  (1'b0),
    .cfg_addr   (4'd0),
    .cfg_data   (32'd0),
    .cfg_start  (1'b0),
    .vox_valid  (),
    .vox_ready  (1'b0),
    .vox_data   (),
    .vox_last   (),
    .stat_busy  (),
    .stat_error ()
  );
`endif

  // expected lengths from +lengths=L0,L1,...
  int lengths [CHAINS];
  string lengths_text = "";

  function automatic bit parse_lengths();
    int chain = 0;
    int value = -1;
    for (int i = 0; i <= lengths_text.len(); i++) begin
      if (i == lengths_text.len() || lengths_text[i] == ",") begin
        if (value <= 0 || chain >= CHAINS) return 1'b0;
        lengths[chain++] = value;
        value = -1;
      end else if (lengths_text[i] >= "0" && lengths_text[i] <= "9") begin
        value = (value < 0 ? 0 : value * 10) + (lengths_text[i] - "0");
      end else begin
        return 1'b0;
      end
    end
    return chain == CHAINS;
  endfunction

  // stimulus and response, one bit a shift cycle and chain
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LINES) $display("CHECK FAIL %s", message);
  endfunction

  int cycles;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_text) || !parse_lengths()) begin
      $display("CHECK FAIL +lengths must give %0d chain lengths, got '%s'", CHAINS, lengths_text);
      $finish;
    end
    cycles = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] > MAX_LENGTH) begin
        $display("CHECK FAIL chain %0d: length %0d above %0d", chain, lengths[chain], MAX_LENGTH);
        $finish;
      end
      if (2 * lengths[chain] + 64 > cycles) cycles = 2 * lengths[chain] + 64;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end

    // reset from X, then shift on the falling edge
    #1.0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
      @(negedge clk);
    end

    // bit n of scan_out is bit n - L of scan_in, and no other delay fits
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int compared;
      int unknown;
      int wrong;
      int shorter;
      int longer;
      length = lengths[chain];
      compared = 0;
      unknown = 0;
      wrong = 0;
      shorter = 0;
      longer = 0;
      for (int n = length; n < cycles; n++) begin
        compared++;
        if ($isunknown(seen[chain][n])) unknown++;
        else if (seen[chain][n] !== sent[chain][n - length]) wrong++;
        if (seen[chain][n] !== sent[chain][n - length + 1]) shorter++;
        if (n > length && seen[chain][n] !== sent[chain][n - length - 1]) longer++;
      end
      if (unknown != 0 || wrong != 0)
        fail($sformatf("chain %0d: %0d of %0d bits wrong and %0d unknown at a length of %0d", chain, wrong, compared, unknown, length));
      else if (shorter == 0 || longer == 0)
        fail($sformatf("chain %0d: the stream also fits a length other than %0d", chain, length));
      else
        $display("CHECK chain %0d: %0d flops, %0d bits out as shifted in", chain, length, compared);
    end
    $display("CHECK scan shift: %0d chains, %0d shift cycles, %0d failed", CHAINS, cycles, errors);
    $display("CHECK %s", errors == 0 ? "DONE" : "FAIL");
    $finish;
  end

endmodule
