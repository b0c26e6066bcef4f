// Shift-and-add multiplier in logic cells for an operand of at most eight bits.
module fit_small_multiplier #(
  parameter int A_WIDTH  = 8,
  parameter bit A_SIGNED = 1'b0,
  parameter int B_WIDTH  = 10
) (
  input  logic                              clk,
  input  logic [A_WIDTH-1:0]                a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int TERM_WIDTH = B_WIDTH + 1;
  localparam int PAIR_WIDTH = B_WIDTH + 3;
  localparam int QUAD_WIDTH = B_WIDTH + 5;

  // PARTIAL PRODUCTS
  // Digit i weighs 2^i, the top digit of a signed operand weighs -2^i.
  logic signed [TERM_WIDTH-1:0] term [0:7];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      term[i] = '0;
      if (i < A_WIDTH && a[i]) begin
        if (A_SIGNED && i == A_WIDTH - 1) term[i] = -TERM_WIDTH'(b);
        else                              term[i] = TERM_WIDTH'(b);
      end
    end
  end

  // ADDER TREE
  logic signed [PAIR_WIDTH-1:0] pair_0, pair_1, pair_2, pair_3;
  logic signed [QUAD_WIDTH-1:0] quad_0, quad_1;

  always_ff @(posedge clk) begin
    pair_0  <= PAIR_WIDTH'(term[0]) + (PAIR_WIDTH'(term[1]) <<< 1);
    pair_1  <= PAIR_WIDTH'(term[2]) + (PAIR_WIDTH'(term[3]) <<< 1);
    pair_2  <= PAIR_WIDTH'(term[4]) + (PAIR_WIDTH'(term[5]) <<< 1);
    pair_3  <= PAIR_WIDTH'(term[6]) + (PAIR_WIDTH'(term[7]) <<< 1);
    quad_0  <= QUAD_WIDTH'(pair_0) + (QUAD_WIDTH'(pair_1) <<< 2);
    quad_1  <= QUAD_WIDTH'(pair_2) + (QUAD_WIDTH'(pair_3) <<< 2);
    product <= (A_WIDTH+B_WIDTH)'(quad_0) + ((A_WIDTH+B_WIDTH)'(quad_1) <<< 4);
  end

endmodule
