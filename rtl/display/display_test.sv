// One lane or road test of the display, stepped along a row by forward differences.
module display_test #(
  parameter int WIDTH     = 116,
  parameter bit QUADRATIC = 1'b1
) (
  input  logic             clk,

  input  logic             step,          // all controls one cycle ahead of their effect
  input  logic             clear_value,
  input  logic             clear_first,
  input  logic             add_value,
  input  logic             add_first,
  input  logic             push,

  input  logic [WIDTH-1:0] chain_in,
  output logic [WIDTH-1:0] chain_out,
  output logic             sign           // of the value at the current pixel
);

  // CONTROL COPIES
  // Every test registers its own copy, so no control net fans out over all
  // eleven tests.
  logic step_q;
  logic clear_value_q;
  logic clear_first_q;
  logic add_value_q;
  logic add_first_q;
  logic push_q;

  always_ff @(posedge clk) begin
    step_q        <= step;
    clear_value_q <= clear_value;
    clear_first_q <= clear_first;
    add_value_q   <= add_value;
    add_first_q   <= add_first;
    push_q        <= push;
  end

  // DIFFERENCES
  // The value and its first difference are only ever cleared or advanced, and
  // the second difference only ever shifts along the chain. A row start is
  // loaded by pushing the wanted value into the second difference and adding
  // it through, so no register needs a load multiplexer.
  logic [WIDTH-1:0] value;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  always_ff @(posedge clk) begin
    if (clear_value_q)                 value <= '0;
    else if (step_q || add_value_q)    value <= value + first;

    if (push_q) second <= chain_in;
  end

  if (QUADRATIC) begin : quadratic
    always_ff @(posedge clk) begin
      if (clear_first_q)               first <= '0;
      else if (step_q || add_first_q)  first <= first + second;
    end
  end else begin : linear
    // The second difference of a linear test is zero, so the first difference
    // is taken straight from the chain.
    logic unused_clear;
    assign unused_clear = clear_first_q;

    always_ff @(posedge clk) begin
      if (add_first_q) first <= second;
    end
  end

  assign chain_out = second;
  assign sign      = value[WIDTH-1];

endmodule
