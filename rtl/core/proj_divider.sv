// Restoring divider for a bounded unsigned quotient, one bit per cycle.
module proj_divider #(
  parameter int HIGH_WIDTH     = 45,
  parameter int DIVISOR_WIDTH  = 29,
  parameter int QUOTIENT_WIDTH = 15
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [HIGH_WIDTH-1:0]     dividend_high,   // dividend >> QUOTIENT_WIDTH
  input  logic [QUOTIENT_WIDTH-1:0] dividend_low,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient,        // valid QUOTIENT_WIDTH cycles after start
  output logic                      overflow         // quotient would not fit, or divisor is zero
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [DIVISOR_WIDTH-1:0]  divisor_held;
  logic [QUOTIENT_WIDTH-1:0] low_bits;
  logic [COUNT_WIDTH-1:0]    remaining;
  logic                      dividing;    // remaining != 0, registered for the wide enable
  logic                      too_large;

  // OVERFLOW TEST
  // The quotient fits exactly when the dividend bits above the quotient are
  // below the divisor, which also leaves them as a valid first remainder.
  logic [DIVISOR_WIDTH-1:0] first_remainder;

  generate
    if (HIGH_WIDTH > DIVISOR_WIDTH) begin : g_wide_high
      assign first_remainder = dividend_high[DIVISOR_WIDTH-1:0];
      assign too_large = (|dividend_high[HIGH_WIDTH-1:DIVISOR_WIDTH])
                      || (first_remainder >= divisor);
    end else begin : g_narrow_high
      assign first_remainder = DIVISOR_WIDTH'(dividend_high);
      assign too_large = first_remainder >= divisor;
    end
  endgenerate

  // STEP
  logic [DIVISOR_WIDTH:0]   shifted;
  logic [DIVISOR_WIDTH+1:0] trial;

  assign shifted = {remainder, low_bits[QUOTIENT_WIDTH-1]};
  assign trial   = {1'b0, shifted} - {2'b00, divisor_held};

  always_ff @(posedge clk) begin
    if (start) begin
      remainder    <= first_remainder;
      divisor_held <= divisor;
      low_bits     <= dividend_low;
      overflow     <= too_large;
    end else if (dividing) begin
      low_bits <= low_bits << 1;
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], !trial[DIVISOR_WIDTH+1]};
      if (!trial[DIVISOR_WIDTH+1]) remainder <= trial[DIVISOR_WIDTH-1:0];
      else                         remainder <= shifted[DIVISOR_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      dividing  <= 1'b0;
    end else if (start) begin
      remaining <= COUNT_WIDTH'(QUOTIENT_WIDTH);
      dividing  <= 1'b1;
    end else if (dividing) begin
      remaining <= remaining - 1'b1;
      dividing  <= remaining != COUNT_WIDTH'(1);
    end
  end

endmodule
