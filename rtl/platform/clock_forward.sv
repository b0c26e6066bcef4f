// Clock forwarded to a pin through an output DDR cell.
module clock_forward (
  input  logic clk,
  input  logic reset,
  output logic pad
);

  // The pin is low in the first half of each period and rises at mid-period,
  // so the receiver's rising edge falls in the middle of the data launched
  // from the output flip-flops on the same internal edge.
`ifdef SYNTHESIS

  ODDRX1F forward (.SCLK(clk), .RST(reset), .D0(1'b0), .D1(1'b1), .Q(pad));

`else

  logic rise_half;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) rise_half <= 1'b0;
    else       rise_half <= 1'b1;
  end

  assign pad = rise_half & ~clk;

`endif

endmodule
