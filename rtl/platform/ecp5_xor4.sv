// Four-input XOR or XNOR in one LUT4 instance, which ABC leaves as it is.
module ecp5_xor4 #(
  parameter bit INVERT = 1'b0
) (
  input  logic [3:0] in,
  output logic       out
);

`ifdef SYNTHESIS
  LUT4 #(.INIT(INVERT ? 16'h9669 : 16'h6996)) lut (.A(in[0]), .B(in[1]), .C(in[2]), .D(in[3]), .Z(out));
`else
  assign out = INVERT ^ (^in);
`endif

endmodule
