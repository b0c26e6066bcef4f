// Reset synchroniser with asynchronous assertion and two-stage release.
module reset_sync (
  input  logic clk,
  input  logic reset_in,   // asynchronous, active high
  output logic reset_out   // released on the second clock edge
);

  logic [1:0] stages;

  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in) stages <= 2'b11;
    else          stages <= {stages[0], 1'b0};
  end

  assign reset_out = stages[1];

endmodule
