module dsr_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic core_ready;
  logic request_seen;
  logic request_level;
  logic request_sync;
  logic acknowledge_level;
  logic acknowledge_sync;
  logic issue;
  logic complete;
  logic bundle_clk;
  logic read_clk;
  logic rdata_clk;
  logic [31:0] read_data;

  // The core's reset state enters reg_clk as data, through a synchronizer that
  // no reset clears, so that every reg_clk flop sees it change at one edge.
  // core_ready falls two edges after the core reset begins and rises two
  // edges after the core leaves it.
  synchronizer u_core_ready_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // front end
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  assign issue = request_seen && !request_level && !reg_ack && !acknowledge_sync && core_ready;
  assign complete = request_level && acknowledge_sync;

  // the request level falls as soon as the acknowledge arrives, so a core
  // reset after that point finds no request to perform a second time
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_level <= issue || (request_level && !acknowledge_sync);
      reg_ack <= complete || (reg_ack && (request_seen || acknowledge_sync));
    end
  end

  // request bundle
  clock_gate u_bundle_gate (
    .clk         (reg_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  // crossing into clk, qualified by request_sync
  always_ff @(posedge bundle_clk) begin
    access_write <= reg_write;
    access_address <= reg_addr;
    access_write_data <= reg_wdata;
  end

  // request level into clk, qualifies the bundle
  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  // core side
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_level <= 1'b0;
    end else begin
      acknowledge_level <= request_sync;
    end
  end

  assign access_valid = request_sync && !acknowledge_level;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= access_read_data;
  end

  // acknowledge level into reg_clk, qualifies the read data
  // No reset clears it. It follows the acknowledge level, which the core reset
  // clears, so after a core reset it shows no acknowledge within two edges,
  // and after a port reset it still shows the core finishing a cut access
  // and holds off the next request.
  synchronizer u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (acknowledge_level),
    .q     (acknowledge_sync)
  );

  // read data
  clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // crossing into reg_clk, qualified by acknowledge_sync
  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_data;
  end

endmodule
