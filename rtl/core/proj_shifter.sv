// Left shift by a quasi-static amount, two places per cycle.
module proj_shifter #(
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [WIDTH-1:0] value,
  input  logic [4:0]       amount,
  output logic [WIDTH-1:0] result,   // final at most 15 cycles after start
  output logic             lost      // a one left through the top
);

  logic [3:0] remaining;
  logic       shifting;    // remaining != 0, registered for the wide enable

  always_ff @(posedge clk) begin
    if (start) begin
      result <= amount[0] ? {value[WIDTH-2:0], 1'b0} : value;
      lost   <= amount[0] && value[WIDTH-1];
    end else if (shifting) begin
      result <= {result[WIDTH-3:0], 2'b00};
      lost   <= lost || (|result[WIDTH-1:WIDTH-2]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 4'd0;
      shifting  <= 1'b0;
    end else if (start) begin
      remaining <= amount[4:1];
      shifting  <= amount[4:1] != 4'd0;
    end else if (shifting) begin
      remaining <= remaining - 4'd1;
      shifting  <= remaining != 4'd1;
    end
  end

endmodule
