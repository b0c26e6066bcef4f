// Sobel gradient and 3x3 luma maximum from two line buffers with replicated borders.
module gradient #(
  parameter int TAG_WIDTH = 24
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_valid,
  input  logic [7:0]           in_luma,
  input  logic [10:0]          in_column,
  input  logic                 in_store,          // camera row, written to the line buffers
  input  logic                 in_emit,           // the row above is formed
  input  logic                 in_top_clamp,
  input  logic                 in_bottom_clamp,   // flush pass
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic signed [10:0]   out_gx,
  output logic signed [10:0]   out_gy,
  output logic [7:0]           out_luma_max,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // LINE BUFFERS
  logic [7:0] line_above     [0:2047];   // row r - 1
  logic [7:0] line_two_above [0:2047];   // row r - 2
  logic [7:0] above_read;
  logic [7:0] two_above_read;

  always_ff @(posedge clk) begin
    above_read     <= line_above[in_column];
    two_above_read <= line_two_above[in_column];
  end

  // READ DELAY
  logic                 valid_read;
  logic                 valid_held;
  logic [7:0]           luma_read,   luma_held;
  logic [10:0]          column_read, column_held;
  logic                 store_read,  store_held;
  logic                 emit_read,   emit_held;
  logic                 top_read,    top_held;
  logic                 bottom_read, bottom_held;
  logic                 first_read,  first_held;
  logic                 last_read,   last_held;
  logic [TAG_WIDTH-1:0] tag_read,    tag_held;
  logic [7:0]           above_held;
  logic [7:0]           two_above_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_read <= 1'b0;
      valid_held <= 1'b0;
    end else begin
      valid_read <= in_valid;
      valid_held <= valid_read;
    end

    {luma_read, column_read, store_read, emit_read, top_read, bottom_read, first_read, last_read, tag_read} <=
      {in_luma, in_column, in_store, in_emit, in_top_clamp, in_bottom_clamp, in_first, in_last, in_tag};
    {luma_held, column_held, store_held, emit_held, top_held, bottom_held, first_held, last_held, tag_held} <=
      {luma_read, column_read, store_read, emit_read, top_read, bottom_read, first_read, last_read, tag_read};

    above_held     <= above_read;
    two_above_held <= two_above_read;
  end

  // Written two cycles after the read of the same column, which is never
  // read again before the next row.
  always_ff @(posedge clk) begin
    if (valid_held && store_held) begin
      line_above[column_held]     <= luma_held;
      line_two_above[column_held] <= above_held;
    end
  end

  // COLUMN TERMS
  logic [7:0] top;
  logic [7:0] middle;
  logic [7:0] bottom;

  assign top    = top_held ? above_held : two_above_held;
  assign middle = above_held;
  assign bottom = bottom_held ? above_held : luma_held;

  function automatic logic [7:0] max3(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    logic [7:0] ab;
    ab = (a > b) ? a : b;
    return (ab > c) ? ab : c;
  endfunction

  logic                 column_valid;
  logic [9:0]           column_sum;    // top + 2 middle + bottom
  logic signed [8:0]    column_diff;   // bottom - top
  logic [7:0]           column_max;
  logic                 column_emit;
  logic                 column_first;
  logic                 column_last;
  logic [TAG_WIDTH-1:0] column_tag;

  always_ff @(posedge clk) begin
    if (rst) column_valid <= 1'b0;
    else     column_valid <= valid_held;

    column_sum   <= {2'b00, top} + {1'b0, middle, 1'b0} + {2'b00, bottom};
    column_diff  <= $signed({1'b0, bottom}) - $signed({1'b0, top});
    column_max   <= max3(top, middle, bottom);
    column_emit  <= emit_held;
    column_first <= first_held;
    column_last  <= last_held;
    column_tag   <= tag_held;
  end

  // WINDOW
  // Pixel u is formed when column u + 1 arrives, and the last pixel of a row
  // in the idle cycle after it with its right column replicated.
  logic                 center_first;
  logic                 center_emit;
  logic [9:0]           center_sum;
  logic signed [8:0]    center_diff;
  logic [7:0]           center_max;
  logic [TAG_WIDTH-1:0] center_tag;
  logic [9:0]           left_sum;
  logic signed [8:0]    left_diff;
  logic [7:0]           left_max;
  logic                 tail;

  logic                 form;
  logic [9:0]           west_sum;
  logic signed [8:0]    west_diff;
  logic [7:0]           west_max;
  logic [9:0]           east_sum;
  logic signed [8:0]    east_diff;
  logic [7:0]           east_max;

  assign form      = (column_valid & ~column_first) | tail;
  assign west_sum  = center_first ? center_sum  : left_sum;
  assign west_diff = center_first ? center_diff : left_diff;
  assign west_max  = center_first ? center_max  : left_max;
  assign east_sum  = tail ? center_sum  : column_sum;
  assign east_diff = tail ? center_diff : column_diff;
  assign east_max  = tail ? center_max  : column_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail      <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      tail      <= column_valid & column_last;
      out_valid <= form & center_emit;
    end

    if (column_valid) begin
      left_sum     <= center_sum;
      left_diff    <= center_diff;
      left_max     <= center_max;
      center_sum   <= column_sum;
      center_diff  <= column_diff;
      center_max   <= column_max;
      center_first <= column_first;
      center_emit  <= column_emit;
      center_tag   <= column_tag;
    end

    out_gx       <= $signed({1'b0, east_sum}) - $signed({1'b0, west_sum});
    out_gy       <= 11'(west_diff) + (11'(center_diff) <<< 1) + 11'(east_diff);
    out_luma_max <= max3(west_max, center_max, east_max);
    out_tag      <= center_tag;
  end

endmodule
