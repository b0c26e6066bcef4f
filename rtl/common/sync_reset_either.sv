// Reset for one half of a crossing, asserted by either side and released in this clock.
module sync_reset_either (
  input  logic clk,
  input  logic reset_a,     // asynchronous to clk
  input  logic reset_b,     // asynchronous to clk
  output logic reset_out
);

  logic       reset_in;
  logic [1:0] stages;

  assign reset_in = reset_a | reset_b;

  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in) stages <= 2'b11;
    else          stages <= {stages[0], 1'b0};
  end

  assign reset_out = stages[1];

endmodule
