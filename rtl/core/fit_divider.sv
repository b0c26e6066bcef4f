// Non-restoring divider giving the 25-bit quotient of a dividend by a 51-bit divisor, with the bits from 76 up given as one flag.
module fit_divider (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [75:0]  dividend,
  input  logic         dividend_high,     // dividend >= 2^76, from registers
  input  logic [50:0]  divisor,
  output logic         done,
  output logic         overflow,
  output logic [24:0]  quotient
);

  logic               running;
  logic [4:0]         step;
  logic signed [51:0] remainder;        // within the divisor either side once the first bit is clear
  logic [25:0]        low_bits;
  logic [50:0]        divisor_held;
  logic               high_set;
  logic [24:0]        early_bits;       // quotient bits 25 to 1

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
      end else if (running && step == 5'd25) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // STEPS
  // Non-restoring, as in the projection: a negative remainder is kept and the
  // divisor added in the next step, so a step is one carry chain into the
  // register, with the sign of the registered remainder selecting the
  // addition inside the chain, and each quotient bit is the sign of the
  // registered remainder a step later. Step 0 yields quotient bit 25, which
  // is set only on overflow, and then the later bits do not matter. Otherwise
  // the remainder stays within the divisor either side, so 52 bits hold every
  // step.
  logic signed [51:0] shifted;
  logic signed [51:0] next_remainder;

  assign shifted = {remainder[50:0], low_bits[25]};

  ecp5_addsub #(
    .WIDTH (52)
  ) u_step (
    .a        (shifted),
    .b        ({1'b0, divisor_held}),
    .add      (remainder[51]),
    .sum      (next_remainder)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      step            <= '0;
      remainder       <= {2'b00, dividend[75:26]};
      low_bits        <= dividend[25:0];
      divisor_held    <= divisor;
      high_set        <= dividend_high;
    end else if (running) begin
      step       <= step + 5'd1;
      low_bits   <= {low_bits[24:0], 1'b0};
      early_bits <= {early_bits[23:0], !remainder[51]};
      remainder  <= next_remainder;
    end
  end

  assign quotient = {early_bits[23:0], !remainder[51]};
  assign overflow = high_set || early_bits[24];

endmodule
