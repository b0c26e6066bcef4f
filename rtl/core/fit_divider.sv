// Restoring divider giving the 25-bit quotient of a 102-bit dividend by a 51-bit divisor.
module fit_divider (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [101:0] dividend,
  input  logic         dividend_overflow,
  input  logic [50:0]  divisor,
  output logic         done,
  output logic         overflow,
  output logic [24:0]  quotient
);

  logic        running;
  logic [4:0]  step;
  logic [50:0] remainder;
  logic [25:0] low_bits;
  logic [50:0] divisor_held;
  logic        high_set;
  logic [25:0] bits;

  logic [51:0] trial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [52:0] difference;             // bit 51 stays clear whenever bit 52 does
  /* verilator lint_on UNUSEDSIGNAL */

  assign trial      = {remainder, low_bits[25]};
  assign difference = {1'b0, trial} - {2'b0, divisor_held};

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
  // Step 0 yields quotient bit 25, which can only be set on overflow. It is
  // kept in the shift register rather than tested at step 0, so that the long
  // borrow chain drives no enable.
  always_ff @(posedge clk) begin
    if (start) begin
      step         <= '0;
      remainder    <= {1'b0, dividend[75:26]};
      low_bits     <= dividend[25:0];
      divisor_held <= divisor;
      high_set     <= dividend_overflow || |dividend[101:76];
    end else if (running) begin
      step     <= step + 5'd1;
      low_bits <= {low_bits[24:0], 1'b0};
      bits     <= {bits[24:0], !difference[52]};
      if (!difference[52]) remainder <= difference[50:0];
      else                 remainder <= trial[50:0];
    end
  end

  assign quotient = bits[24:0];
  assign overflow = high_set || bits[25];

endmodule
