// Signed accumulator whose upper half takes the lower half's carry one cycle late.
module fit_accumulator #(
  parameter int IN_WIDTH  = 40,
  parameter int WIDTH     = 51,
  parameter int LOW_WIDTH = 26
) (
  input  logic                       clk,
  input  logic                       clear,
  input  logic                       enable,
  input  logic signed [IN_WIDTH-1:0] value,
  output logic signed [WIDTH-1:0]    sum
);

  logic signed [WIDTH-1:0] addend;

  assign addend = enable ? WIDTH'(value) : '0;

  if (WIDTH <= LOW_WIDTH) begin : g_single
    always_ff @(posedge clk) begin
      if (clear) sum <= '0;
      else       sum <= sum + addend;
    end
  end else begin : g_split
    localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

    logic [LOW_WIDTH-1:0]  low;
    logic [HIGH_WIDTH-1:0] high;
    logic                  carry;
    logic [LOW_WIDTH:0]    low_next;

    assign low_next = {1'b0, low} + {1'b0, addend[LOW_WIDTH-1:0]};

    // The sum is exact one cycle after the last enabled value
    always_ff @(posedge clk) begin
      if (clear) begin
        low   <= '0;
        high  <= '0;
        carry <= 1'b0;
      end else begin
        low   <= low_next[LOW_WIDTH-1:0];
        carry <= low_next[LOW_WIDTH];
        high  <= high + addend[WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(carry);
      end
    end

    assign sum = {high, low};
  end

endmodule
