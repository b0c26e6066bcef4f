// Road-plane projection of marking points, one FIFO entry per 16-cycle slot.
module projection #(
  parameter TABLE_DIR = "rtl/tables"   // untyped, Icarus cannot override a string one
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,       // at most one entry per 16 cycles
  input  logic [35:0]  in_entry,

  input  logic [161:0] homography,
  input  logic [4:0]   e1,
  input  logic [4:0]   e2,
  input  logic [15:0]  zmin,
  input  logic [15:0]  zmax,

  output logic         out_valid,
  output logic         out_placed,
  output logic         out_votable,
  output logic [15:0]  out_x,
  output logic [15:0]  out_z,
  output logic [14:0]  out_s,
  output logic [9:0]   out_e,
  output logic [7:0]   out_g,
  output logic         out_marker,
  output logic [1:0]   out_kind,
  output logic [33:0]  out_payload,
  output logic         busy
);

  // Every step runs a fixed number of cycles after in_valid. A register may
  // be overwritten by the next entry 16 cycles after it was written, so each
  // stage copies what it needs from the previous one at its first step.
  localparam int STEP_SHIFT  = 6;
  localparam int STEP_DIVIDE = 22;
  localparam int STEP_NUMDEN = 38;
  localparam int STEP_SLOPE  = 45;
  localparam int STEP_OUTPUT = 60;

  logic [STEP_OUTPUT-1:0] live;
  logic [STEP_OUTPUT:0]   at;
  logic                   live_any;   // an entry is inside, up to the output cycle

  assign at = {live, in_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      live     <= '0;
      live_any <= 1'b0;
    end else begin
      live     <= {live[STEP_OUTPUT-2:0], in_valid};
      live_any <= in_valid || (|live);
    end
  end

  assign busy = in_valid || live_any;

  logic signed [17:0] coef [9];

  always_comb begin
    for (int index = 0; index < 9; index++) coef[index] = homography[index*18 +: 18];
  end

  // ENTRY
  logic               point_1;
  logic [1:0]         kind_1;
  logic [33:0]        payload_1;
  logic signed [10:0] point_x;
  logic [9:0]         point_y;
  logic [9:0]         theta;

  assign point_x = payload_1[33:23];
  assign point_y = payload_1[22:13];
  assign theta   = payload_1[12:3];

  always_ff @(posedge clk) begin
    if (at[0]) begin
      point_1   <= in_entry[35:34] == 2'd0;
      kind_1    <= in_entry[35:34];
      payload_1 <= in_entry[33:0];
    end
  end

  // EDGE DIRECTION
  // Only the sine table is stored. Read at the raw theta bits it gives COS[theta]
  // for theta < 0 and -COS[theta] for theta >= 0, an identity the generated
  // tables keep exactly.
  logic [13:0]        sine_table [0:1023];
  logic [9:0]         table_address;
  logic [13:0]        table_read;
  logic signed [13:0] table_value;

  initial $readmemh({TABLE_DIR, "/trig_sin.hex"}, sine_table);

  always_ff @(posedge clk) begin
    if (at[0])      table_address <= in_entry[12:3] ^ 10'h200;
    else if (at[1]) table_address <= theta;
    table_read  <= sine_table[table_address];
    table_value <= table_read;
  end

  // HOMOGRAPHY ROWS
  // One multiplier per row forms h1 x, h2 y, h1 ex and h2 ey in turn. Each row
  // clears its second operand at a different idle step, so synthesis keeps one
  // operand register per MULT18X18D instead of sharing one between three.
  logic signed [17:0] row_a [3];
  logic signed [17:0] row_b [3];
  logic signed [35:0] row_product [3];
  logic signed [31:0] row_term [3];
  logic signed [31:0] s_sum [3];
  logic signed [31:0] t_sum [3];
  logic signed [17:0] direction;

  // ex = -SIN[theta] after step 3, ey = COS[theta] after step 4
  always_ff @(posedge clk) begin
    direction <= (at[3] || !theta[9]) ? -18'(table_value) : 18'(table_value);
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      if (at[1]) begin
        row_a[row] <= coef[3*row];
        row_b[row] <= {{7{point_x[10]}}, point_x};
      end else if (at[2]) begin
        row_a[row] <= coef[3*row+1];
        row_b[row] <= {8'd0, point_y};
      end else if (at[4]) begin
        row_a[row] <= coef[3*row];
        row_b[row] <= direction;
      end else if (at[5]) begin
        row_a[row] <= coef[3*row+1];
        row_b[row] <= direction;
      end else if (at[6+row]) begin
        row_b[row] <= '0;
      end

      row_product[row] <= row_a[row] * row_b[row];
      row_term[row]    <= 32'(row_product[row]);

      if (at[4] || at[5]) s_sum[row] <= (at[4] ? 32'(coef[3*row+2]) : s_sum[row]) + row_term[row];
      if (at[7] || at[8]) t_sum[row] <= (at[7] ? 32'd0 : t_sum[row]) + row_term[row];
    end
  end

  // DIVIDENDS
  logic               point_2;
  logic [1:0]         kind_2;
  logic [33:0]        payload_2;
  logic               x_negative;
  logic               z_negative;
  logic               w_positive;
  logic [28:0]        w_value;
  logic [28:0]        x_absolute;
  logic [28:0]        z_absolute;
  logic [43:0]        x_dividend;
  logic [43:0]        z_dividend;
  logic               x_lost;
  logic               z_lost;

  assign x_absolute = 29'(s_sum[0][31] ? -s_sum[0] : s_sum[0]);
  assign z_absolute = 29'(s_sum[1][31] ? -s_sum[1] : s_sum[1]);

  always_ff @(posedge clk) begin
    if (at[STEP_SHIFT]) begin
      point_2    <= point_1;
      kind_2     <= kind_1;
      payload_2  <= payload_1;
      x_negative <= s_sum[0][31];
      z_negative <= s_sum[1][31];
      w_positive <= !s_sum[2][31] && s_sum[2] != 32'd0;
      w_value    <= s_sum[2][28:0];
    end
  end

  proj_shifter #(.WIDTH(44)) x_shifter (
    .clk, .rst,
    .start  (at[STEP_SHIFT]),
    .value  ({15'd0, x_absolute}),
    .amount (e1),
    .result (x_dividend),
    .lost   (x_lost)
  );

  proj_shifter #(.WIDTH(44)) z_shifter (
    .clk, .rst,
    .start  (at[STEP_SHIFT]),
    .value  ({15'd0, z_absolute}),
    .amount (e2),
    .result (z_dividend),
    .lost   (z_lost)
  );

  // QUOTIENTS
  // A quotient fits 15 bits exactly when the dividend above bit 15 is below
  // S3, and a one shifted out of the dividend counts as above.
  logic               point_3;
  logic [1:0]         kind_3;
  logic [33:0]        payload_3;
  logic               x_negative_3;
  logic               z_negative_3;
  logic               w_positive_3;
  logic signed [31:0] a_3;
  logic signed [31:0] b_3;
  logic signed [31:0] c_3;
  logic [14:0]        x_quotient;
  logic [14:0]        z_quotient;
  logic               x_overflow;
  logic               z_overflow;

  always_ff @(posedge clk) begin
    if (at[STEP_DIVIDE]) begin
      point_3      <= point_2;
      kind_3       <= kind_2;
      payload_3    <= payload_2;
      x_negative_3 <= x_negative;
      z_negative_3 <= z_negative;
      w_positive_3 <= w_positive;
      a_3          <= t_sum[0];
      b_3          <= t_sum[1];
      c_3          <= t_sum[2];
    end
  end

  proj_divider #(
    .HIGH_WIDTH(30), .DIVISOR_WIDTH(29), .QUOTIENT_WIDTH(15)
  ) x_divider (
    .clk, .rst,
    .start         (at[STEP_DIVIDE]),
    .dividend_high ({x_lost, x_dividend[43:15]}),
    .dividend_low  (x_dividend[14:0]),
    .divisor       (w_value),
    .quotient      (x_quotient),
    .overflow      (x_overflow)
  );

  proj_divider #(
    .HIGH_WIDTH(30), .DIVISOR_WIDTH(29), .QUOTIENT_WIDTH(15)
  ) z_divider (
    .clk, .rst,
    .start         (at[STEP_DIVIDE]),
    .dividend_high ({z_lost, z_dividend[43:15]}),
    .dividend_low  (z_dividend[14:0]),
    .divisor       (w_value),
    .quotient      (z_quotient),
    .overflow      (z_overflow)
  );

  // The shifted a and b are taken exactly 16 cycles after their start, just
  // before the next entry restarts the shifters. Within the shift range of
  // the settings nothing leaves their top, so the lost flag stays open.
  logic [52:0] a_shifted;
  logic [52:0] b_shifted;

  /* verilator lint_off PINCONNECTEMPTY */

  proj_shifter #(.WIDTH(53)) a_shifter (
    .clk, .rst,
    .start  (at[STEP_NUMDEN-12]),
    .value  (53'(a_3)),
    .amount (e1),
    .result (a_shifted),
    .lost   ()
  );

  proj_shifter #(.WIDTH(53)) b_shifter (
    .clk, .rst,
    .start  (at[STEP_NUMDEN-12]),
    .value  (53'(b_3)),
    .amount (e2),
    .result (b_shifted),
    .lost   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SLOPE NUMERATOR AND DENOMINATOR
  logic               point_4;
  logic [1:0]         kind_4;
  logic [33:0]        payload_4;
  logic               projected;
  logic               placed_4;
  logic signed [15:0] x_value;
  logic signed [15:0] z_value;
  logic signed [31:0] c_4;
  logic signed [15:0] x_operand;
  logic signed [15:0] z_operand;
  logic signed [15:0] square_operand;
  logic signed [17:0] x_coef_operand;
  logic signed [17:0] z_coef_operand;
  logic signed [33:0] x_product;
  logic signed [33:0] z_product;
  logic signed [31:0] square;
  logic signed [33:0] x_term;
  logic signed [33:0] z_term;
  logic [9:0]         e_term;
  logic [9:0]         e_4;
  logic signed [52:0] num_partial;
  logic signed [52:0] den_partial;
  logic signed [52:0] num;
  logic signed [52:0] den;
  logic [52:0]        num_magnitude;
  logic [52:0]        den_magnitude;
  logic               slope_negative;

  always_ff @(posedge clk) begin
    if (at[STEP_NUMDEN]) begin
      point_4   <= point_3;
      kind_4    <= kind_3;
      payload_4 <= payload_3;
      x_value   <= x_negative_3 ? -{1'b0, x_quotient} : {1'b0, x_quotient};
      z_value   <= z_negative_3 ? -{1'b0, z_quotient} : {1'b0, z_quotient};
      projected <= w_positive_3 && !x_overflow && !z_overflow;
      c_4       <= c_3;
    end

    if (at[STEP_NUMDEN+1]) begin
      placed_4 <= projected && z_value >= $signed(zmin) && z_value <= $signed(zmax);
    end

    // MULTIPLIERS
    // Every multiplier has its own operand and product registers to keep the
    // routing around the MULT18X18D short. c is split at bit 17, and the two
    // halves go to the X and Z multipliers in opposite order, which also keeps
    // synthesis from merging the two operand registers.
    if (at[STEP_NUMDEN+1]) begin
      x_operand      <= x_value;
      z_operand      <= z_value;
      x_coef_operand <= {1'b0, c_4[16:0]};
      z_coef_operand <= {{3{c_4[31]}}, c_4[31:17]};
    end else if (at[STEP_NUMDEN+2]) begin
      square_operand <= z_value;
      x_coef_operand <= {{3{c_4[31]}}, c_4[31:17]};
      z_coef_operand <= {1'b0, c_4[16:0]};
    end

    x_product <= x_operand * x_coef_operand;
    z_product <= z_operand * z_coef_operand;
    square    <= square_operand * square_operand;
    x_term    <= x_product;
    z_term    <= z_product;
    e_term    <= 10'(square >> 18);

    if (at[STEP_NUMDEN+4]) begin
      num_partial <= $signed(a_shifted) - 53'(x_term);
      den_partial <= $signed(b_shifted) - (53'(z_term) <<< 17);
    end
    if (at[STEP_NUMDEN+5]) begin
      num <= num_partial - (53'(x_term) <<< 17);
      den <= den_partial - 53'(z_term);
      e_4 <= e_term;
    end
    if (at[STEP_NUMDEN+6]) begin
      num_magnitude  <= num[52] ? -num : num;
      den_magnitude  <= den[52] ? -den : den;
      slope_negative <= num[52] ^ den[52];
    end
  end

  // SLOPE
  logic               point_5;
  logic [1:0]         kind_5;
  logic [33:0]        payload_5;
  logic               placed_5;
  logic               negative_5;
  logic signed [15:0] x_5;
  logic signed [15:0] z_5;
  logic [9:0]         e_5;
  logic [13:0]        slope_quotient;
  logic               slope_invalid;

  always_ff @(posedge clk) begin
    if (at[STEP_SLOPE]) begin
      point_5    <= point_4;
      kind_5     <= kind_4;
      payload_5  <= payload_4;
      placed_5   <= placed_4;
      negative_5 <= slope_negative;
      x_5        <= x_value;
      z_5        <= z_value;
      e_5        <= e_4;
    end
  end

  // The overflow test is the validity test |num| < den, den > 0.
  proj_divider #(
    .HIGH_WIDTH(53), .DIVISOR_WIDTH(53), .QUOTIENT_WIDTH(14)
  ) slope_divider (
    .clk, .rst,
    .start         (at[STEP_SLOPE]),
    .dividend_high (num_magnitude),
    .dividend_low  (14'd0),
    .divisor       (den_magnitude),
    .quotient      (slope_quotient),
    .overflow      (slope_invalid)
  );

  // OUTPUT
  logic votable;

  assign votable = placed_5 && !slope_invalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      out_valid  <= at[STEP_OUTPUT] && point_5;
      out_marker <= at[STEP_OUTPUT] && !point_5;
    end
  end

  always_ff @(posedge clk) begin
    if (at[STEP_OUTPUT]) begin
      out_placed  <= point_5 && placed_5;
      out_votable <= point_5 && votable;
      out_x       <= placed_5 ? x_5 : 16'd0;
      out_z       <= placed_5 ? z_5 : 16'd0;
      out_e       <= placed_5 ? e_5 : 10'd0;
      out_g       <= placed_5 ? z_5[14:7] : 8'd0;
      out_s       <= !votable   ? 15'd0
                   : negative_5 ? -{1'b0, slope_quotient} : {1'b0, slope_quotient};
      out_kind    <= kind_5;
      out_payload <= payload_5;
    end
  end

endmodule
