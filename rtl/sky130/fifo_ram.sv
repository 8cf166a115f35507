module fifo_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data
);

  logic [31:0] unused_port0_data;
  logic [15:0] unused_upper_data;

  // only the low half is used, the upper bytes stay masked
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'b0011),
    .addr0  (write_address),
    .din0   ({16'd0, write_data}),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  ({unused_upper_data, read_data})
  );

endmodule
