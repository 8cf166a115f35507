module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  // test bypass is a kit cell so synthesis keeps it out of the reset cone
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .X  (rst_n_out),
    .A0 (synced),
    .A1 (rst_n),
    .S  (test_mode)
  );

endmodule
