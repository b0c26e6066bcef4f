// Display raster counters and syncs, CEA-861 720p60 by default.
module display_timing #(
  parameter int H_ACTIVE = 1280,
  parameter int H_FRONT  = 110,
  parameter int H_SYNC   = 40,
  parameter int H_BACK   = 220,
  parameter int V_ACTIVE = 720,
  parameter int V_FRONT  = 5,
  parameter int V_SYNC   = 5,
  parameter int V_BACK   = 20
) (
  input  logic        clk,
  input  logic        reset,
  output logic [10:0] x,
  output logic [9:0]  y,
  output logic        de,
  output logic        hsync,
  output logic        vsync,
  output logic        frame_start
);

  localparam int H_TOTAL        = H_ACTIVE + H_FRONT + H_SYNC + H_BACK;
  localparam int V_TOTAL        = V_ACTIVE + V_FRONT + V_SYNC + V_BACK;
  localparam int HSYNC_START    = H_ACTIVE + H_FRONT;
  localparam int VSYNC_START    = V_ACTIVE + V_FRONT;
  localparam int VSYNC_END      = VSYNC_START + V_SYNC;

  logic [10:0] column;
  logic [9:0]  line;

  // RASTER COUNTERS
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      column <= '0;
      line   <= '0;
    end else if (column == 11'(H_TOTAL - 1)) begin
      column <= '0;
      line   <= (line == 10'(V_TOTAL - 1)) ? '0 : line + 10'd1;
    end else begin
      column <= column + 11'd1;
    end
  end

  // SYNCS
  // VSYNC changes together with the leading edge of HSYNC, as CEA-861 draws
  // it for progressive formats, not at the start of the line.
  logic hsync_next;
  logic vsync_next;

  assign hsync_next = column >= 11'(HSYNC_START) && column < 11'(HSYNC_START + H_SYNC);
  assign vsync_next = (line == 10'(VSYNC_START) && column >= 11'(HSYNC_START))
                   || (line >  10'(VSYNC_START) && line < 10'(VSYNC_END))
                   || (line == 10'(VSYNC_END)   && column < 11'(HSYNC_START));

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      x           <= '0;
      y           <= '0;
      de          <= 1'b0;
      hsync       <= 1'b0;
      vsync       <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      x           <= column;
      y           <= line;
      de          <= column < 11'(H_ACTIVE) && line < 10'(V_ACTIVE);
      hsync       <= hsync_next;
      vsync       <= vsync_next;
      frame_start <= column == '0 && line == '0;
    end
  end

endmodule
