// Status squares drawn on a black raster.
module status_marks #(
  parameter int COUNT = 3,
  parameter int SIZE  = 16,   // square edge in pixels
  parameter int PITCH = 32,   // left edge to left edge
  parameter int LEFT  = 16,
  parameter int TOP   = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [10:0]      x,
  input  logic [9:0]       y,
  input  logic             de,
  input  logic             hsync,
  input  logic             vsync,
  input  logic [COUNT-1:0] ok,
  output logic [7:0]       red,
  output logic [7:0]       green,
  output logic [7:0]       blue,
  output logic             de_out,
  output logic             hsync_out,
  output logic             vsync_out
);

  // SQUARE HIT TEST
  logic             in_rows;
  logic [COUNT-1:0] in_square;

  assign in_rows = y >= 10'(TOP) && y < 10'(TOP + SIZE);

  for (genvar i = 0; i < COUNT; i++) begin : squares
    assign in_square[i] = in_rows && x >= 11'(LEFT + i * PITCH) && x < 11'(LEFT + i * PITCH + SIZE);
  end

  // PIXEL STAGE
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      red       <= '0;
      green     <= '0;
      blue      <= '0;
      de_out    <= 1'b0;
      hsync_out <= 1'b0;
      vsync_out <= 1'b0;
    end else begin
      red       <= (de && |(in_square & ~ok)) ? 8'hff : 8'h00;
      green     <= (de && |(in_square &  ok)) ? 8'hff : 8'h00;
      blue      <= '0;
      de_out    <= de;
      hsync_out <= hsync;
      vsync_out <= vsync;
    end
  end

endmodule
