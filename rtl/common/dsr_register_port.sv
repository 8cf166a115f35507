module dsr_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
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

  logic reg_core_rst_n;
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

  // core reset into reg_clk
  reset_synchronizer u_core_reset_sync (
    .clk       (reg_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_core_rst_n)
  );

  // front end
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  assign issue = request_seen && !request_level && !reg_ack && !acknowledge_sync && reg_core_rst_n;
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
  // reset by the core alone, so that after a port reset it still shows the
  // core finishing a cut access and holds off the next request
  synchronizer u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_core_rst_n),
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
