module revision_code (
  output logic [3:0] kit,
  output logic [3:0] metal
);

  // KIT 0 and METAL 0: the value that the sky130 part in production reads
  assign kit = 4'd0;
  assign metal = 4'd0;

endmodule
