// Pipelined twelve-step vectoring CORDIC for gradient magnitude and orientation.
module cordic_vector #(
  parameter int TAG_WIDTH = 32
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_valid,
  input  logic signed [10:0]   in_gx,
  input  logic signed [10:0]   in_gy,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [11:0]          out_magnitude,
  output logic signed [9:0]    out_theta,      // pi/1024 units, modulo 180 degrees
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Angles round(2^14 atan(2^-i) / pi) for i = 0 .. 11, as in cordic_atan.hex
  localparam logic [191:0] ATAN = {
    16'd3,   16'd5,   16'd10,   16'd20,   16'd41,   16'd81,
    16'd163, 16'd326, 16'd649,  16'd1278, 16'd2418, 16'd4096
  };

  localparam int STAGES = 6;         // two steps per stage

  // Each add-or-subtract is one adder with its operand inverted and a carry
  // in, which yosys would otherwise build as two adders and a mux.
  function automatic logic [45:0] rotate(input logic [45:0] state, input int step);
    logic signed [14:0] x;
    logic signed [14:0] y;
    logic signed [15:0] z;
    logic signed [14:0] x_shift;
    logic signed [14:0] y_shift;
    logic signed [15:0] angle;
    logic               down;        // y < 0, turn the other way
    {x, y, z} = state;
    down    = y < 0;
    x_shift = x >>> step;
    y_shift = y >>> step;
    angle   = ATAN[16*step +: 16];
    return {x + (y_shift ^ {15{down}}) + 15'(down),
            y + (x_shift ^ {15{!down}}) + 15'(!down),
            z + (down ? -angle : angle)};
  endfunction

  // STAGE REGISTERS
  logic signed [14:0]   x_stage     [0:STAGES];
  logic signed [14:0]   y_stage     [0:STAGES];
  logic signed [15:0]   z_stage     [0:STAGES];
  logic                 valid_stage [0:STAGES];
  logic [TAG_WIDTH-1:0] tag_stage   [0:STAGES];

  // FOLD
  logic signed [10:0] gx_folded;
  logic signed [10:0] gy_folded;

  assign gx_folded = in_gx[10] ? -in_gx : in_gx;
  assign gy_folded = in_gx[10] ? -in_gy : in_gy;

  // ROTATIONS
  logic [45:0] after_first  [0:STAGES-1];
  logic [45:0] after_second [0:STAGES-1];

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      after_first[s]  = rotate({x_stage[s], y_stage[s], z_stage[s]}, 2 * s);
      after_second[s] = rotate(after_first[s], 2 * s + 1);
    end
  end

  always_ff @(posedge clk) begin
    x_stage[0]   <= 15'(gx_folded) <<< 2;
    y_stage[0]   <= 15'(gy_folded) <<< 2;
    z_stage[0]   <= '0;
    tag_stage[0] <= in_tag;
    for (int s = 0; s < STAGES; s++) begin
      {x_stage[s+1], y_stage[s+1], z_stage[s+1]} <= after_second[s];
      tag_stage[s+1] <= tag_stage[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s <= STAGES; s++) valid_stage[s] <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_stage[0] <= in_valid;
      for (int s = 0; s < STAGES; s++) valid_stage[s+1] <= valid_stage[s];
      out_valid <= valid_stage[STAGES];
    end
  end

  // OUTPUT
  // The low ten bits of the rounded angle are theta folded into -512 .. 511.
  always_ff @(posedge clk) begin
    out_magnitude <= x_stage[STAGES][13:2];
    out_theta     <= 10'((z_stage[STAGES] + 16'sd8) >>> 4);
    out_tag       <= tag_stage[STAGES];
  end

endmodule
