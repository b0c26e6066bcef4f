// Clock forwarded to a pin through an output DDR cell, inverted on request.
module clock_forward (
  input  logic clk,
  input  logic reset,
  input  logic inverted,   // host domain level
  output logic pad
);

  // INVERSION LEVEL
  // One flop drives both halves, so the pin changes polarity at one edge and
  // keeps every phase at least half a period long.
  logic inverted_seen;

  sync_stages u_invert_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (inverted),
    .sync_out (inverted_seen)
  );

  // OUTPUT DDR
  // Not inverted, the pin is low in the first half of each period and rises
  // at mid-period, so the receiver's rising edge falls in the middle of the
  // data launched from the output flip-flops on the same internal edge.
`ifdef SYNTHESIS

  ODDRX1F forward (.SCLK(clk), .RST(reset), .D0(inverted_seen), .D1(~inverted_seen), .Q(pad));

`else

  // Each half's level is taken at the edge before the one that shows it, so
  // the pin has no zero-width pulse in simulation.
  logic high_half;
  logic low_half;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) low_half <= 1'b0;
    else       low_half <= ~inverted_seen;
  end

  always_ff @(negedge clk or posedge reset) begin
    if (reset) high_half <= 1'b0;
    else       high_half <= inverted_seen;
  end

  assign pad = clk ? high_half : low_half;

`endif

endmodule
