// Two-flop synchroniser for slow levels.
module level_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] level_in,
  output logic [WIDTH-1:0] level_out
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      meta      <= '0;
      level_out <= '0;
    end else begin
      meta      <= level_in;
      level_out <= meta;
    end
  end

endmodule
