// Road-plane projection of marking points, one FIFO entry per 16-cycle slot.
module projection (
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
  output logic         busy            // registered, rises the cycle after in_valid
);

  // Every step runs a fixed number of cycles after in_valid. A register may
  // be overwritten by the next entry 16 cycles after it was written, so each
  // stage copies what it needs from the previous one at its first step.
  localparam int STEP_SHIFT  = 6;
  localparam int STEP_DIVIDE = 22;
  localparam int STEP_NUMDEN = 38;
  localparam int STEP_SLOPE  = 45;
  localparam int STEP_HOLD   = 60;
  localparam int STEP_OUTPUT = 61;

  localparam int SINCE_WIDTH = $clog2(STEP_OUTPUT + 1);

  logic [STEP_OUTPUT-1:0] live;
  logic [STEP_OUTPUT:0]   at;
  logic [SINCE_WIDTH-1:0] since_entry;   // cycles since the last in_valid, saturating
  logic                   live_any;      // an entry is inside, up to the output cycle

  assign at = {live, in_valid};

  // A counter replaces the OR of live, whose bits are spread over the whole unit.
  always_ff @(posedge clk) begin
    if (rst) begin
      live        <= '0;
      since_entry <= '1;
      live_any    <= 1'b0;
    end else begin
      live     <= {live[STEP_OUTPUT-2:0], in_valid};
      live_any <= in_valid || since_entry < SINCE_WIDTH'(STEP_OUTPUT);
      if (in_valid)              since_entry <= '0;
      else if (since_entry != '1) since_entry <= since_entry + 1'b1;
    end
  end

  assign busy = live_any;

  logic signed [17:0] coef [9];

  always_comb begin
    for (int index = 0; index < 9; index++) coef[index] = homography[index*18 +: 18];
  end

  // ENTRY
  logic               point_1;
  logic [1:0]         kind_1;
  logic [33:0]        payload_1;
  logic [9:0]         point_y;
  logic [9:0]         theta;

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
  logic [9:0]         table_address;
  logic signed [13:0] table_value;

  always_ff @(posedge clk) begin
    if (at[0])      table_address <= in_entry[12:3] ^ 10'h200;
    else if (at[1]) table_address <= theta;
  end

  ecp5_rom #(
    .DEPTH (1024),
    .WIDTH (14),
    .INIT  (table_pkg::TRIG_SIN)
  ) u_sine (
    .clk       (clk),
    .read_addr (table_address),
    .read_data (table_value)
  );

  // HOMOGRAPHY ROWS
  // One multiplier per row forms h1 x, h2 y, h1 ex and h2 ey in turn. The
  // operands are set up a cycle early and go straight to the input registers
  // of the multiplier.
  logic signed [17:0] direction;
  logic signed [17:0] row_a_next [3];
  logic signed [17:0] row_b_next;
  logic signed [35:0] row_product [3];
  logic signed [31:0] row_term [3];
  logic signed [31:0] s_sum [3];
  logic signed [31:0] t_sum [3];

  // ex = -SIN[theta] after step 3, ey = COS[theta] after step 4
  always_ff @(posedge clk) begin
    direction <= (at[3] || !theta[9]) ? -18'(table_value) : 18'(table_value);
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      if (at[0] || at[4])      row_a_next[row] <= coef[3*row];
      else if (at[1] || at[5]) row_a_next[row] <= coef[3*row+1];
    end

    if (at[0])               row_b_next <= 18'($signed(in_entry[33:23]));
    else if (at[1])          row_b_next <= {8'd0, point_y};
    else if (at[4] || at[5]) row_b_next <= direction;
  end

  for (genvar row = 0; row < 3; row++) begin : g_row
    ecp5_multiplier u_multiplier (
      .clk     (clk),
      .a       (row_a_next[row]),
      .b       (row_b_next),
      .product (row_product[row])
    );
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      row_term[row] <= 32'(row_product[row]);

      if (at[3])               s_sum[row] <= 32'(coef[3*row+2]);
      else if (at[4] || at[5]) s_sum[row] <= s_sum[row] + row_term[row];

      if (at[8])      t_sum[row] <= row_term[row];
      else if (at[9]) t_sum[row] <= t_sum[row] + row_term[row];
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
  logic signed [15:0] z_window_min;   // local copies, zmin and zmax also feed the fitter
  logic signed [15:0] z_window_max;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] z_over_min;     // only the sign is used
  logic signed [16:0] z_under_max;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               z_above_min;
  logic               z_below_max;
  logic signed [17:0] c_half;
  logic signed [17:0] c_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] x_product;      // 34 bits are live, 32 of the square
  logic signed [35:0] z_product;
  logic signed [35:0] square;
  /* verilator lint_on UNUSEDSIGNAL */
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

  // The last quotient bit q[0] arrives with the divider's last step, so the
  // negation takes it after the carry chain: with q = 2e + q[0],
  // -(2e + 1) = ~(2e) needs no chain and -(2e) = 2(-e) chains e alone.
  function automatic logic signed [15:0] signed_quotient(input logic negative, input logic [14:0] q);
    logic [14:0] minus_e;
    minus_e = -{1'b0, q[14:1]};
    if (!negative) signed_quotient = {1'b0, q};
    else if (q[0]) signed_quotient = {1'b1, ~q[14:1], 1'b1};
    else           signed_quotient = {minus_e, 1'b0};
  endfunction

`ifndef SYNTHESIS
  // The negation against its plain form, on every point
  logic signed [15:0] x_plain, z_plain;
  logic               plain_loaded;

  always @(posedge clk) begin
    if (rst)                  plain_loaded <= 1'b0;
    else if (at[STEP_NUMDEN]) plain_loaded <= 1'b1;
    if (at[STEP_NUMDEN]) begin
      x_plain <= x_negative_3 ? -{1'b0, x_quotient} : {1'b0, x_quotient};
      z_plain <= z_negative_3 ? -{1'b0, z_quotient} : {1'b0, z_quotient};
    end
    if (!rst && plain_loaded)
      negation_in_step: assert (x_value == x_plain && z_value == z_plain)
        else $error("negation_in_step: signed quotient differs from its plain negation");
  end
`endif

  // The window test takes the sign of a difference, because ABC maps the
  // relational operators into a deeper cone than one carry chain.
  assign z_over_min  = 17'(z_value) - 17'(z_window_min);
  assign z_under_max = 17'(z_window_max) - 17'(z_value);

  always_ff @(posedge clk) begin
    z_window_min <= zmin;
    z_window_max <= zmax;

    if (at[STEP_NUMDEN]) begin
      point_4   <= point_3;
      kind_4    <= kind_3;
      payload_4 <= payload_3;
      x_value   <= signed_quotient(x_negative_3, x_quotient);
      z_value   <= signed_quotient(z_negative_3, z_quotient);
      projected <= w_positive_3 && !x_overflow && !z_overflow;
    end

    if (at[STEP_NUMDEN+1]) begin
      z_above_min <= !z_over_min[16];
      z_below_max <= !z_under_max[16];
    end
    if (at[STEP_NUMDEN+2]) begin
      placed_4 <= projected && z_above_min && z_below_max;
    end

    // c is split at bit 17, low half first. Both halves are taken at
    // STEP_NUMDEN, because the next entry can overwrite c_3 right after it.
    if (at[STEP_NUMDEN]) begin
      c_half <= {1'b0, c_3[16:0]};
      c_high <= {{3{c_3[31]}}, c_3[31:17]};
    end else if (at[STEP_NUMDEN+1]) begin
      c_half <= c_high;
    end
  end

  // MULTIPLIERS
  ecp5_multiplier u_x_multiplier (
    .clk     (clk),
    .a       (18'(x_value)),
    .b       (c_half),
    .product (x_product)
  );

  ecp5_multiplier u_z_multiplier (
    .clk     (clk),
    .a       (18'(z_value)),
    .b       (c_half),
    .product (z_product)
  );

  ecp5_multiplier u_square_multiplier (
    .clk     (clk),
    .a       (18'(z_value)),
    .b       (18'(z_value)),
    .product (square)
  );

  always_ff @(posedge clk) begin
    x_term    <= 34'(x_product);
    z_term    <= 34'(z_product);
    e_term    <= 10'(32'(square) >> 18);

    if (at[STEP_NUMDEN+4]) begin
      num_partial <= $signed(a_shifted) - 53'(x_term);
      den_partial <= $signed(b_shifted) - 53'(z_term);
    end
    if (at[STEP_NUMDEN+5]) begin
      num <= num_partial - (53'(x_term) <<< 17);
      den <= den_partial - (53'(z_term) <<< 17);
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
  // The slope leaves the divider a cycle before the output, so that the last
  // divider step and the sign of the slope get a cycle each. The sign is
  // applied inside one carry chain. The values of stage 5 are still those of
  // this entry in the output cycle.
  logic [13:0] slope_held;
  logic [14:0] slope_signed;
  logic        votable;

  always_ff @(posedge clk) begin
    if (at[STEP_HOLD]) begin
      slope_held <= slope_quotient;
      votable    <= placed_5 && !slope_invalid;
    end
  end

  ecp5_addsub #(
    .WIDTH (15)
  ) u_slope_sign (
    .a   (15'd0),
    .b   ({1'b0, slope_held}),
    .add (!negative_5),
    .sum (slope_signed)
  );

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
      out_s       <= votable ? slope_signed : 15'd0;
      out_kind    <= kind_5;
      out_payload <= payload_5;
    end
  end

endmodule
