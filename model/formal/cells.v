// behavioural clock gate in place of the kit cell, enable latched while CLK is low
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @* if (!CLK) enable_latched = GATE || SCE;

  assign GCLK = CLK && enable_latched;

endmodule

// the slab buffer has no part in the close handling, so its read data is left free
(* blackbox *)
module slab_bank (
  input         clk,
  input         write_enable,
  input  [9:0]  write_address,
  input  [31:0] write_data,
  input         read_enable,
  input  [9:0]  read_address,
  output [31:0] read_data
);
endmodule
