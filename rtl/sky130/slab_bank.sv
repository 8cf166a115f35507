module slab_bank (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data
);

  logic        read_upper;
  logic [31:0] lower_data;
  logic [31:0] upper_data;
  logic [31:0] unused_lower_port0_data;
  logic [31:0] unused_upper_port0_data;

  // half select, chip selects are active low
  logic write_lower_n;
  logic write_upper_n;
  logic read_lower_n;
  logic read_upper_n;

  assign write_lower_n = !(write_enable && !write_address[9]);
  assign write_upper_n = !(write_enable && write_address[9]);
  assign read_lower_n = !(read_enable && !read_address[9]);
  assign read_upper_n = !(read_enable && read_address[9]);

  // words 0 to 511
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram_lower (
    .clk0   (clk),
    .csb0   (write_lower_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address[8:0]),
    .din0   (write_data),
    .dout0  (unused_lower_port0_data),
    .clk1   (clk),
    .csb1   (read_lower_n),
    .addr1  (read_address[8:0]),
    .dout1  (lower_data)
  );

  // words 512 to 1023
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram_upper (
    .clk0   (clk),
    .csb0   (write_upper_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address[8:0]),
    .din0   (write_data),
    .dout0  (unused_upper_port0_data),
    .clk1   (clk),
    .csb1   (read_upper_n),
    .addr1  (read_address[8:0]),
    .dout1  (upper_data)
  );

  // output half follows the last read
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_upper <= read_address[9];
    end
  end

  assign read_data = read_upper ? upper_data : lower_data;

endmodule
