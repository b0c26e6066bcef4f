// Exact Cramer solve of the 3x3 weighted normal equations on 17-bit limbs.
module fit_solver (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,

  input  logic signed [18:0] s0,
  input  logic signed [26:0] s1,
  input  logic signed [34:0] s2,
  input  logic signed [42:0] s3,
  input  logic signed [50:0] s4,
  input  logic signed [33:0] t0,
  input  logic signed [41:0] t1,
  input  logic signed [49:0] t2,

  output logic               mac_enable,
  output logic signed [17:0] mac_a,
  output logic signed [17:0] mac_b,
  input  logic signed [35:0] mac_product,

  output logic               done,
  output logic               ok,
  output logic               finishing,          // done and ok are set in the next cycle
  output logic               finish_ok,          // the ok that they will show
  output logic signed [23:0] c0,
  output logic signed [23:0] c1,
  output logic signed [23:0] c2
);

  // A number is a run of limbs in the limb RAM, 17-bit unsigned except the
  // signed 18-bit top limb. Products are summed column by column, so the
  // accumulator never holds more than one column plus the carry.

  // OPERAND SOURCES
  localparam logic [3:0] SRC_S0       = 4'd0;
  localparam logic [3:0] SRC_S1       = 4'd1;
  localparam logic [3:0] SRC_S2       = 4'd2;
  localparam logic [3:0] SRC_S3       = 4'd3;
  localparam logic [3:0] SRC_S4       = 4'd4;
  localparam logic [3:0] SRC_T0       = 4'd5;
  localparam logic [3:0] SRC_T1       = 4'd6;
  localparam logic [3:0] SRC_T2       = 4'd7;
  localparam logic [3:0] SRC_SCALE    = 4'd8;   // +-2^h of the current quotient
  localparam logic [3:0] SRC_ESTIMATE = 4'd9;   // quotient estimate, two limbs

  // LIMB RAM MAP
  // D at 48 and D0 to D2 at 64, 72, 80 let the low address bits name the limb and the quotient.
  localparam logic [6:0] BASE_C00 = 7'd0;
  localparam logic [6:0] BASE_C01 = 7'd8;
  localparam logic [6:0] BASE_C02 = 7'd16;
  localparam logic [6:0] BASE_C11 = 7'd24;
  localparam logic [6:0] BASE_C12 = 7'd32;
  localparam logic [6:0] BASE_C22 = 7'd40;
  localparam logic [6:0] BASE_D   = 7'd48;
  localparam logic [6:0] BASE_N0  = 7'd64;
  localparam logic [6:0] BASE_N1  = 7'd72;
  localparam logic [6:0] BASE_N2  = 7'd80;

  localparam int JOBS        = 13;
  localparam int JOB_D       = 6;
  localparam int JOB_N0      = 7;
  localparam int JOB_N2      = 9;
  localparam int JOB_CORRECT = 10;

  // Result limb captures
  localparam logic [1:0] CAPTURE_NONE      = 2'd0;
  localparam logic [1:0] CAPTURE_D         = 2'd1;
  localparam logic [1:0] CAPTURE_SIGN      = 2'd2;
  localparam logic [1:0] CAPTURE_REMAINDER = 2'd3;

  // Accumulator start of an operation
  localparam logic [1:0] BASE_KEEP  = 2'd0;
  localparam logic [1:0] BASE_SHIFT = 2'd1;
  localparam logic [1:0] BASE_CLEAR = 2'd2;

  // JOB TABLE
  // Job fields: {columns, destination, write, terms - 1}
  function automatic logic [13:0] job_info(input int job);
    case (job)
      0:       job_info = {4'd5, BASE_C00, 1'b1, 2'd1};
      1:       job_info = {4'd5, BASE_C01, 1'b1, 2'd1};
      2:       job_info = {4'd5, BASE_C02, 1'b1, 2'd1};
      3:       job_info = {4'd4, BASE_C11, 1'b1, 2'd1};
      4:       job_info = {4'd4, BASE_C12, 1'b1, 2'd1};
      5:       job_info = {4'd4, BASE_C22, 1'b1, 2'd1};
      6:       job_info = {4'd6, BASE_D,   1'b1, 2'd2};
      7:       job_info = {4'd8, BASE_N0,  1'b1, 2'd2};
      8:       job_info = {4'd8, BASE_N1,  1'b1, 2'd2};
      9:       job_info = {4'd8, BASE_N2,  1'b1, 2'd2};
      10:      job_info = {4'd8, 7'd0,     1'b0, 2'd1};
      11:      job_info = {4'd8, 7'd0,     1'b0, 2'd1};
      default: job_info = {4'd9, 7'd0,     1'b0, 2'd1};
    endcase
  endfunction

  // Term fields: {A from RAM, A base or register, A limbs, B source, B limbs, B first limb, subtract}
  function automatic logic [19:0] term(input logic ram, input logic [6:0] a, input logic [3:0] a_limbs,
                                       input logic [3:0] b, input logic [1:0] b_limbs,
                                       input logic b_first, input logic subtract);
    term = {ram, a, a_limbs, b, b_limbs, b_first, subtract};
  endfunction

  function automatic logic [19:0] term_info(input int job, input int index);
    term_info = '0;
    case (job * 4 + index)
      // C00 = S2 S4 - S3 S3
      0:  term_info = term(1'b0, 7'(SRC_S2), 4'd2, SRC_S4, 2'd3, 1'b0, 1'b0);
      1:  term_info = term(1'b0, 7'(SRC_S3), 4'd3, SRC_S3, 2'd3, 1'b0, 1'b1);
      // C01 = S2 S3 - S1 S4
      4:  term_info = term(1'b0, 7'(SRC_S2), 4'd2, SRC_S3, 2'd3, 1'b0, 1'b0);
      5:  term_info = term(1'b0, 7'(SRC_S1), 4'd2, SRC_S4, 2'd3, 1'b0, 1'b1);
      // C02 = S1 S3 - S2 S2
      8:  term_info = term(1'b0, 7'(SRC_S1), 4'd2, SRC_S3, 2'd3, 1'b0, 1'b0);
      9:  term_info = term(1'b0, 7'(SRC_S2), 4'd2, SRC_S2, 2'd2, 1'b0, 1'b1);
      // C11 = S0 S4 - S2 S2
      12: term_info = term(1'b0, 7'(SRC_S0), 4'd2, SRC_S4, 2'd3, 1'b0, 1'b0);
      13: term_info = term(1'b0, 7'(SRC_S2), 4'd2, SRC_S2, 2'd2, 1'b0, 1'b1);
      // C12 = S1 S2 - S0 S3
      16: term_info = term(1'b0, 7'(SRC_S1), 4'd2, SRC_S2, 2'd2, 1'b0, 1'b0);
      17: term_info = term(1'b0, 7'(SRC_S0), 4'd2, SRC_S3, 2'd3, 1'b0, 1'b1);
      // C22 = S0 S2 - S1 S1
      20: term_info = term(1'b0, 7'(SRC_S0), 4'd2, SRC_S2, 2'd2, 1'b0, 1'b0);
      21: term_info = term(1'b0, 7'(SRC_S1), 4'd2, SRC_S1, 2'd2, 1'b0, 1'b1);
      // D = C00 S0 + C01 S1 + C02 S2
      24: term_info = term(1'b1, BASE_C00, 4'd5, SRC_S0, 2'd2, 1'b0, 1'b0);
      25: term_info = term(1'b1, BASE_C01, 4'd5, SRC_S1, 2'd2, 1'b0, 1'b0);
      26: term_info = term(1'b1, BASE_C02, 4'd5, SRC_S2, 2'd2, 1'b0, 1'b0);
      // D0 = C00 T0 + C01 T1 + C02 T2
      28: term_info = term(1'b1, BASE_C00, 4'd5, SRC_T0, 2'd2, 1'b0, 1'b0);
      29: term_info = term(1'b1, BASE_C01, 4'd5, SRC_T1, 2'd3, 1'b0, 1'b0);
      30: term_info = term(1'b1, BASE_C02, 4'd5, SRC_T2, 2'd3, 1'b0, 1'b0);
      // D1 = C01 T0 + C11 T1 + C12 T2
      32: term_info = term(1'b1, BASE_C01, 4'd5, SRC_T0, 2'd2, 1'b0, 1'b0);
      33: term_info = term(1'b1, BASE_C11, 4'd4, SRC_T1, 2'd3, 1'b0, 1'b0);
      34: term_info = term(1'b1, BASE_C12, 4'd4, SRC_T2, 2'd3, 1'b0, 1'b0);
      // D2 = C02 T0 + C12 T1 + C22 T2
      36: term_info = term(1'b1, BASE_C02, 4'd5, SRC_T0, 2'd2, 1'b0, 1'b0);
      37: term_info = term(1'b1, BASE_C12, 4'd4, SRC_T1, 2'd3, 1'b0, 1'b0);
      38: term_info = term(1'b1, BASE_C22, 4'd4, SRC_T2, 2'd3, 1'b0, 1'b0);
      // Remainder checks |Dj| 2^h - q D, with 2^21 taken as 16 in limb 1
      40: term_info = term(1'b1, BASE_N0, 4'd8, SRC_SCALE, 2'd1, 1'b0, 1'b0);
      41: term_info = term(1'b1, BASE_D,  4'd6, SRC_ESTIMATE, 2'd2, 1'b0, 1'b1);
      44: term_info = term(1'b1, BASE_N1, 4'd8, SRC_SCALE, 2'd1, 1'b0, 1'b0);
      45: term_info = term(1'b1, BASE_D,  4'd6, SRC_ESTIMATE, 2'd2, 1'b0, 1'b1);
      48: term_info = term(1'b1, BASE_N2, 4'd8, SRC_SCALE, 2'd2, 1'b1, 1'b0);
      49: term_info = term(1'b1, BASE_D,  4'd6, SRC_ESTIMATE, 2'd2, 1'b0, 1'b1);
      default: term_info = '0;
    endcase
  endfunction

  // PROGRAM
  // The jobs are unrolled at elaboration into one operation per cycle. A column
  // holds every limb pair of each term in turn, and a term with no pair in
  // that column gets one empty operation.
  typedef struct packed {
    logic       product;         // 0 for an empty operation
    logic       a_ram;
    logic [6:0] a_address;       // RAM address, or register index
    logic [1:0] a_limb;
    logic       a_top;
    logic [3:0] b_source;
    logic [1:0] b_limb;
    logic       b_top;
    logic       subtract;
    logic [1:0] base;
    logic       column_end;
    logic       write;
    logic [6:0] write_address;
    logic       result_top;
    logic [1:0] capture;
  } operation_t;

  localparam int OP_BITS       = $bits(operation_t);
  localparam int PROGRAM_DEPTH = 512;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int job_length(input int job);
    logic [13:0] fields;
    logic [19:0] t;
    int columns, terms, a_limbs, b_limbs, b_first, low, high;
    fields     = job_info(job);
    columns    = int'(fields[13:10]);
    terms      = int'(fields[1:0]) + 1;
    job_length = 0;
    for (int k = 0; k < columns; k++) begin
      for (int m = 0; m < terms; m++) begin
        t       = term_info(job, m);
        a_limbs = int'(t[11:8]);
        b_limbs = int'(t[3:2]);
        b_first = int'(t[1]);
        low     = k - b_limbs + 1 < 0 ? 0 : k - b_limbs + 1;
        high    = k - b_first > a_limbs - 1 ? a_limbs - 1 : k - b_first;
        job_length += high < low ? 1 : high - low + 1;
      end
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic int job_start(input int job);
    job_start = 0;
    for (int j = 0; j < job; j++) job_start += job_length(j);
  endfunction

  /* verilator lint_off WIDTHCONCAT */
  function automatic logic [PROGRAM_DEPTH*OP_BITS-1:0] build_program();
    logic [PROGRAM_DEPTH*OP_BITS-1:0] image;
    logic [13:0] fields;
    logic [19:0] t;
    operation_t  op;
    int index, columns, terms, a_limbs, b_limbs, b_first, low, high;
    image = '0;
    index = 0;
    for (int job = 0; job < JOBS; job++) begin
      fields  = job_info(job);
      columns = int'(fields[13:10]);
      terms   = int'(fields[1:0]) + 1;
      for (int k = 0; k < columns; k++) begin
        for (int m = 0; m < terms; m++) begin
          t       = term_info(job, m);
          a_limbs = int'(t[11:8]);
          b_limbs = int'(t[3:2]);
          b_first = int'(t[1]);
          low     = k - b_limbs + 1 < 0 ? 0 : k - b_limbs + 1;
          high    = k - b_first > a_limbs - 1 ? a_limbs - 1 : k - b_first;
          for (int i = low; i <= (high < low ? low : high); i++) begin
            op               = '0;
            op.product       = high >= low;
            op.a_ram         = t[19];
            op.a_address     = t[19] ? t[18:12] + 7'(i) : t[18:12];
            op.a_limb        = 2'(i);
            op.a_top         = i == a_limbs - 1;
            op.b_source      = t[7:4];
            op.b_limb        = 2'(k - i);
            op.b_top         = k - i == b_limbs - 1;
            op.subtract      = t[0];
            if (m == 0 && i == low) op.base = k == 0 ? BASE_CLEAR : BASE_SHIFT;
            else                    op.base = BASE_KEEP;
            op.column_end    = m == terms - 1 && (i == high || high < low);
            op.write         = fields[2];
            op.write_address = fields[9:3] + 7'(k);
            op.result_top    = k == columns - 1;
            if (job == JOB_D)             op.capture = CAPTURE_D;
            else if (job >= JOB_CORRECT)  op.capture = CAPTURE_REMAINDER;
            else if (job >= JOB_N0)       op.capture = CAPTURE_SIGN;
            else                          op.capture = CAPTURE_NONE;
            image[index*OP_BITS +: OP_BITS] = op;
            index++;
          end
        end
      end
    end
    return image;
  endfunction
  /* verilator lint_on WIDTHCONCAT */

  localparam logic [PROGRAM_DEPTH*OP_BITS-1:0] PROGRAM = build_program();

  localparam int PRODUCTS_START  = 0;
  localparam int PRODUCTS_LENGTH = job_start(JOB_N2 + 1);
  localparam int CORRECT_START_0 = job_start(JOB_CORRECT);
  localparam int CORRECT_START_1 = job_start(JOB_CORRECT + 1);
  localparam int CORRECT_START_2 = job_start(JOB_CORRECT + 2);
  localparam int CORRECT_LENGTH  = job_length(JOB_CORRECT);
  localparam int CORRECT_LENGTH_2 = job_length(JOB_CORRECT + 2);

  if (job_start(JOBS) > PROGRAM_DEPTH) begin : g_program_check
    $error("solver program does not fit its ROM");
  end

  // SEQUENCER
  logic       sequence_start;
  logic [8:0] sequence_address;
  logic [8:0] sequence_length;
  logic       issue;
  logic [8:0] program_counter;
  logic [8:0] remaining;
  logic       fetched;
  logic       fetch_held_valid;
  logic [OP_BITS-1:0] fetch_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= 1'b0;
    end else if (sequence_start) begin
      issue           <= 1'b1;
      program_counter <= sequence_address;
      remaining       <= sequence_length - 9'd1;
    end else if (issue) begin
      program_counter <= program_counter + 9'd1;
      remaining       <= remaining - 9'd1;
      if (remaining == '0) issue <= 1'b0;
    end
  end

  ecp5_rom #(
    .DEPTH (PROGRAM_DEPTH),
    .WIDTH (OP_BITS),
    .INIT  (PROGRAM)
  ) u_program (
    .clk       (clk),
    .read_addr (program_counter),
    .read_data (fetch_held)
  );

  // OPERATION PIPELINE
  // Stage 0 issues the RAM read, stage 2 has the operands, stage 6 the
  // product, stage 7 the updated accumulator. The multiplier takes four
  // cycles because it has registers of its own on both sides.
  /* verilator lint_off UNUSEDSIGNAL */
  operation_t op_0, op_1, op_2, op_3, op_4, op_5, op_6, op_7;   // late stages use a few fields
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] op_valid;
  logic       pipeline_busy;
  logic       stages_busy;          // fetched, fetch_held_valid or op_valid set

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched          <= 1'b0;
      fetch_held_valid <= 1'b0;
      op_valid         <= '0;
      stages_busy      <= 1'b0;
    end else begin
      fetched          <= issue;
      fetch_held_valid <= fetched;
      op_valid         <= {op_valid[6:0], fetch_held_valid};
      stages_busy      <= issue || fetched || fetch_held_valid || |op_valid[6:0];
    end
  end

  // The register indices of stage 1 are decoded as the word enters stage 0
  /* verilator lint_off UNUSEDSIGNAL */
  operation_t fetched_op;                     // only the indices are read
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] a_select_0;                     // one-hot index of op_0.a_address[2:0]
  logic [7:0] b_select_0;                     // one-hot index of op_0.b_source[2:0]

  assign fetched_op = fetch_held;

  always_ff @(posedge clk) begin
    a_select_0 <= 8'd1 << fetched_op.a_address[2:0];
    b_select_0 <= 8'd1 << fetched_op.b_source[2:0];
  end

  always_ff @(posedge clk) begin
    op_0 <= fetch_held;
    op_1 <= op_0;
    op_2 <= op_1;
    op_3 <= op_2;
    op_4 <= op_3;
    op_5 <= op_4;
    op_6 <= op_5;
    op_7 <= op_6;
  end

  assign pipeline_busy = issue || stages_busy;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst)
      busy_in_step: assert (stages_busy == (fetched || fetch_held_valid || |op_valid))
        else $error("busy_in_step: pipeline busy flag out of step");
  end
`endif

  // LIMB RAM
  logic [6:0]  read_address;
  logic [17:0] read_data_held;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [17:0] write_data;

  logic        load_read;
  logic [6:0]  load_address;

  assign read_address = load_read ? load_address : op_0.a_address;

  ecp5_ram #(
    .DEPTH (128),
    .WIDTH (18)
  ) u_limbs (
    .write_clock  (clk),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_data),
    .read_clock   (clk),
    .read_addr    (read_address),
    .read_data    (read_data_held)
  );

  // OPERANDS
  logic signed [51:0] register_value [0:7];

  assign register_value[0] = 52'(s0);
  assign register_value[1] = 52'(s1);
  assign register_value[2] = 52'(s2);
  assign register_value[3] = 52'(s3);
  assign register_value[4] = 52'(s4);
  assign register_value[5] = 52'(t0);
  assign register_value[6] = 52'(t1);
  assign register_value[7] = 52'(t2);

  function automatic logic [17:0] register_limb(input logic signed [51:0] value, input logic [1:0] limb,
                                                input logic top);
    logic [17:0] raw;
    case (limb)
      2'd0:    raw = value[17:0];
      2'd1:    raw = value[34:17];
      default: raw = value[51:34];
    endcase
    register_limb = top ? raw : {1'b0, raw[16:0]};
  endfunction

  logic [1:0]         quotient_index;
  logic               quotient_negative;
  logic [24:0]        estimate;
  logic signed [17:0] scale;

  always_comb begin
    case (quotient_index)
      2'd0:    scale = 18'sd1;
      2'd1:    scale = 18'sd1024;
      default: scale = 18'sd16;
    endcase
    if (quotient_negative) scale = -scale;
  end

  // The register is picked in stage 1 and its limb in stage 2. The source and
  // limb of b are decoded in stage 1 too, so that stage 2 is a plain select.
  logic signed [51:0] a_value_1, b_value_1;
  logic [2:0]         b_limb_1;               // limb of b_value_1, one-hot
  logic               b_top_1;
  logic               b_scale_1;
  logic               b_estimate_1;
  logic               b_estimate_low_1;
  logic [17:0]        b_limb_value;
  logic [17:0]        a_register_2, b_operand_2;

  logic signed [51:0] a_pick, b_pick;

  always_comb begin
    a_pick = '0;
    b_pick = '0;
    for (int k = 0; k < 8; k++) begin
      a_pick = a_pick | ({52{a_select_0[k]}} & register_value[k]);
      b_pick = b_pick | ({52{b_select_0[k]}} & register_value[k]);
    end
  end

  always_ff @(posedge clk) begin
    a_value_1        <= a_pick;
    b_value_1        <= b_pick;
    b_limb_1         <= {op_0.b_limb >= 2'd2, op_0.b_limb == 2'd1, op_0.b_limb == 2'd0};
    b_top_1          <= op_0.b_top;
    b_scale_1        <= op_0.b_source == SRC_SCALE;
    b_estimate_1     <= op_0.b_source == SRC_ESTIMATE;
    b_estimate_low_1 <= op_0.b_limb == 2'd0;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && op_valid[0])
      select_in_step: assert (a_select_0 == 8'd1 << op_0.a_address[2:0] && b_select_0 == 8'd1 << op_0.b_source[2:0])
        else $error("select_in_step: register select out of step");
    if (!rst && op_valid[1])
      operand_in_step: assert (b_scale_1 == (op_1.b_source == SRC_SCALE) && b_estimate_1 == (op_1.b_source == SRC_ESTIMATE)
                               && b_limb_1 == {op_1.b_limb >= 2'd2, op_1.b_limb == 2'd1, op_1.b_limb == 2'd0}
                               && b_top_1 == op_1.b_top && b_estimate_low_1 == (op_1.b_limb == 2'd0))
        else $error("operand_in_step: operand select out of step");
  end
`endif

  always_comb begin
    b_limb_value = ({18{b_limb_1[0]}} & 18'(b_value_1[17:0]))
                 | ({18{b_limb_1[1]}} & 18'(b_value_1[34:17]))
                 | ({18{b_limb_1[2]}} & 18'(b_value_1[51:34]));
    if (!b_top_1) b_limb_value[17] = 1'b0;
  end

  always_ff @(posedge clk) begin
    a_register_2 <= register_limb(a_value_1, op_1.a_limb, op_1.a_top);
    if (b_scale_1)         b_operand_2 <= scale;
    else if (b_estimate_1) b_operand_2 <= b_estimate_low_1 ? {1'b0, estimate[16:0]} : {10'd0, estimate[24:17]};
    else                   b_operand_2 <= b_limb_value;
  end

  assign mac_a = op_2.a_ram ? read_data_held : a_register_2;
  assign mac_b = b_operand_2;

  // ACCUMULATOR
  logic signed [39:0] accumulator;
  logic signed [39:0] base;
  logic signed [39:0] addend;

  always_comb begin
    case (op_6.base)
      BASE_CLEAR: base = '0;
      BASE_SHIFT: base = accumulator >>> 17;
      default:    base = accumulator;
    endcase
    if (!op_6.product)       addend = '0;
    else if (op_6.subtract)  addend = ~40'(mac_product);
    else                     addend = 40'(mac_product);
  end

  always_ff @(posedge clk) begin
    if (op_valid[6]) accumulator <= base + addend + 40'(op_6.product && op_6.subtract);
  end

  // RESULT LIMBS
  logic        limb_out;
  logic [17:0] limb_value;

  assign limb_out      = op_valid[7] && op_7.column_end;
  assign limb_value    = op_7.result_top ? accumulator[17:0] : {1'b0, accumulator[16:0]};
  assign write_enable  = limb_out && op_7.write;
  assign write_address = op_7.write_address;
  assign write_data    = limb_value;

  // D is kept in a register for its top window, and the signs of Dj and of each remainder are noted
  logic [101:0] d_register;
  logic         d_negative;
  logic         d_nonzero;
  logic [2:0]   d_top_limb;
  logic [2:0]   n_negative;
  logic         remainder_negative;
  logic         shift_d;

  // The capture of a limb of D is decoded a stage ahead, because it selects
  // all 102 bits of the register.
  logic d_capture;

  always_ff @(posedge clk) begin
    if (rst) d_capture <= 1'b0;
    else     d_capture <= op_valid[6] && op_6.column_end && op_6.capture == CAPTURE_D;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst)
      capture_in_step: assert (d_capture == (limb_out && op_7.capture == CAPTURE_D))
        else $error("capture_in_step: capture of D out of step");
  end
`endif

  always_ff @(posedge clk) begin
    if (start) begin
      d_nonzero  <= 1'b0;
      d_top_limb <= '0;
    end else if (d_capture) begin
      d_register <= {accumulator[16:0], d_register[101:17]};
      if (limb_value != '0) begin
        d_nonzero  <= 1'b1;
        d_top_limb <= op_7.write_address[2:0];
      end
      if (op_7.result_top) d_negative <= accumulator[39];
    end else if (shift_d) begin
      d_register <= {17'd0, d_register[101:17]};
    end

    if (limb_out && op_7.result_top && op_7.capture == CAPTURE_SIGN)
      n_negative[op_7.write_address[4:3]] <= accumulator[39];
    if (limb_out && op_7.result_top && op_7.capture == CAPTURE_REMAINDER)
      remainder_negative <= accumulator[39];
  end

  // WINDOW LOADER
  // Streams the limbs of |Dj| 2^h from limb 0 up, then shifts the window down
  // by s limbs so that it lines up with D_top, which holds limbs s to s + 2 of D.
  typedef enum logic [3:0] {
    IDLE, PRODUCTS, CHECK, NORMALIZE, LOAD, WINDOW, SHIFT, DIVIDE, CORRECT, QUOTIENT, RESULT, FINISH
  } state_t;

  state_t state;

  logic         load_active;
  logic [3:0]   load_tick;
  logic [3:0]   load_pipe;
  logic [1:0]   load_in_range;
  logic         load_carry;
  logic [9:0]   previous_high;        // bits 16:7 of the last limb
  logic [169:0] window;
  logic         shift_window;

  logic signed [4:0] load_index;
  logic [6:0]        n_base;

  always_comb begin
    load_index = 5'(load_tick) - 5'(quotient_index == 2'd2);
    case (quotient_index)
      2'd0:    n_base = BASE_N0;
      2'd1:    n_base = BASE_N1;
      default: n_base = BASE_N2;
    endcase
  end

  // The RAM address comes straight from registers
  always_ff @(posedge clk) begin
    if (rst) load_read <= 1'b0;
    else     load_read <= load_active && (quotient_index == 2'd2 ? load_tick >= 4'd1 && load_tick <= 4'd8
                                                                 : load_tick <= 4'd7);
    load_address <= n_base + 7'(load_index);
  end

  logic [16:0] limb_held;              // the limb, inverted when it is negated
  logic        carry_taken;            // the limb takes the negation carry
  logic [17:0] magnitude_sum;
  logic [16:0] magnitude;
  logic [16:0] merged_limb;

  // Multiply by 2^10 or by 2^21 = 2^17 2^4 while the limbs go past. A negated
  // limb is inverted as it leaves the RAM and takes its carry a cycle later,
  // beside the window multiplexers, so that no carry chain follows the RAM
  // output with its long route.
  always_comb begin
    magnitude_sum = {1'b0, limb_held} + 18'(carry_taken && load_carry);
    magnitude     = magnitude_sum[16:0];
    case (quotient_index)
      2'd0:    merged_limb = magnitude;
      2'd1:    merged_limb = {magnitude[6:0], previous_high};
      default: merged_limb = {magnitude[12:0], previous_high[9:6]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pipe     <= '0;
      load_in_range <= '0;
    end else begin
      load_pipe     <= {load_pipe[2:0], load_active};
      load_in_range <= {load_in_range[0], load_read};
    end
  end

  always_ff @(posedge clk) begin
    if (load_pipe[2]) begin
      if (!load_in_range[1])      limb_held <= '0;
      else if (quotient_negative) limb_held <= ~read_data_held[16:0];
      else                        limb_held <= read_data_held[16:0];
      carry_taken <= load_in_range[1] && quotient_negative;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pipe[3]) begin
      if (carry_taken) load_carry <= magnitude_sum[17];
    end else if (state == LOAD) begin
      load_carry <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // The limb against the negation in one cycle from the RAM output
  logic [16:0] magnitude_plain;
  logic        carry_plain;
  logic [17:0] negated_plain;

  assign negated_plain = {1'b0, ~read_data_held[16:0]} + 18'(carry_plain);

  always @(posedge clk) begin
    if (load_pipe[2]) begin
      if (!load_in_range[1])      magnitude_plain <= '0;
      else if (quotient_negative) magnitude_plain <= negated_plain[16:0];
      else                        magnitude_plain <= read_data_held[16:0];
      if (load_in_range[1] && quotient_negative) carry_plain <= negated_plain[17];
    end else if (state == LOAD) begin
      carry_plain <= 1'b1;
    end
    if (!rst && load_pipe[3])
      limb_in_step: assert (magnitude == magnitude_plain)
        else $error("limb_in_step: negated limb differs from the one-cycle negation");
  end
`endif

  always_ff @(posedge clk) begin
    if (load_pipe[3]) begin
      window        <= {merged_limb, window[169:17]};
      previous_high <= magnitude[16:7];
    end else if (shift_window) begin
      window <= {17'd0, window[169:17]};
    end else if (state == LOAD) begin
      previous_high <= '0;
    end
  end

  // DIVIDER
  // The window is steady for at least a cycle before the divider starts, so
  // its test for bits 76 and up is registered in six parts.
  logic [5:0]  window_high_parts;
  logic [171:0] window_wide;
  logic        divide_start;
  logic        divide_done;
  logic        divide_overflow;
  logic [24:0] divide_quotient;

  fit_divider divider (
    .clk               (clk),
    .rst               (rst),
    .start             (divide_start),
    .dividend          (window[75:0]),
    .dividend_high     (|window_high_parts),
    .divisor           (d_register[50:0]),
    .done              (divide_done),
    .overflow          (divide_overflow),
    .quotient          (divide_quotient)
  );

  assign window_wide = 172'(window);

  always_ff @(posedge clk) begin
    for (int part = 0; part < 6; part++)
      window_high_parts[part] <= |window_wide[76 + 16 * part +: 16];
  end

`ifndef SYNTHESIS
  logic [169:0] window_last;

  always @(posedge clk) begin
    window_last <= window;
    if (!rst && divide_start)
      window_steady: assert (window == window_last)
        else $error("window_steady: window changed in the cycle before the divider start");
    if (!rst && divide_start)
      window_high_in_step: assert ((|window_high_parts) == (|window[169:76]))
        else $error("window_high_in_step: registered high-bit test differs from the window at the divider start");
  end
`endif

  // CONTROL
  // The sign of a coefficient is steady from the end of PRODUCTS, and the index
  // changes a cycle before LOAD, so the sign can be registered
  always_ff @(posedge clk) begin
    quotient_negative <= n_negative[quotient_index];
  end

  logic [1:0]  window_shift;
  logic [1:0]  shift_count;
  logic        failed;
  logic [24:0] quotient;
  logic        quotient_high;

  assign shift_d           = state == NORMALIZE && shift_count != '0;
  assign shift_window      = state == SHIFT && shift_count != '0;

  // The verdict a cycle ahead of done, so that a user can register its own
  // decision from it: c0 to c2 and failed are final in FINISH.
  assign finishing = state == FINISH;
  assign finish_ok = !failed;

  // The state and the strobes are reset. The registers that each state loads
  // are kept out of the reset, so that the reset reaches only a few
  // flip-flops and none of the enable logic of the wide registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      done           <= 1'b0;
      ok             <= 1'b0;
      mac_enable     <= 1'b0;
      sequence_start <= 1'b0;
      load_active    <= 1'b0;
      divide_start   <= 1'b0;
    end else begin
      done           <= 1'b0;
      sequence_start <= 1'b0;
      divide_start   <= 1'b0;

      case (state)
        IDLE: if (start) begin
          mac_enable     <= 1'b1;
          sequence_start <= 1'b1;
          state          <= PRODUCTS;
        end

        // Cofactors, D and D0 to D2, until the last limb is in the RAM
        PRODUCTS: if (!sequence_start && !pipeline_busy) state <= CHECK;

        CHECK: begin
          if (d_negative || !d_nonzero) state <= FINISH;
          else                          state <= NORMALIZE;
        end

        NORMALIZE: if (shift_count == '0) state <= LOAD;

        LOAD: begin
          load_active <= 1'b1;
          state       <= WINDOW;
        end

        // Ten limbs of |Dj| 2^h, then s limb shifts down to the window of D_top
        WINDOW: begin
          if (load_active) begin
            if (load_tick == 4'd9) load_active <= 1'b0;
          end else if (load_pipe == '0) begin
            state <= SHIFT;
          end
        end

        SHIFT: if (shift_count == '0) begin
          divide_start <= 1'b1;
          state        <= DIVIDE;
        end

        DIVIDE: if (divide_done) begin
          if (divide_overflow) begin
            state <= FINISH;
          end else begin
            sequence_start <= 1'b1;
            state          <= CORRECT;
          end
        end

        // The estimate is q or q + 1, and a negative remainder means q + 1
        CORRECT: if (!sequence_start && !pipeline_busy) state <= QUOTIENT;

        QUOTIENT: state <= RESULT;

        RESULT: begin
          if (quotient_high || quotient_index == 2'd2) state <= FINISH;
          else                                         state <= LOAD;
        end

        FINISH: begin
          mac_enable <= 1'b0;
          done       <= 1'b1;
          ok         <= !failed;
          state      <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: if (start) begin
        failed           <= 1'b0;
        sequence_address <= 9'(PRODUCTS_START);
        sequence_length  <= 9'(PRODUCTS_LENGTH);
        quotient_index   <= 2'd0;
      end

      CHECK: begin
        if (d_negative || !d_nonzero) begin
          failed <= 1'b1;
        end else begin
          window_shift <= d_top_limb > 3'd2 ? 2'(d_top_limb - 3'd2) : 2'd0;
          shift_count  <= d_top_limb > 3'd2 ? 2'(d_top_limb - 3'd2) : 2'd0;
        end
      end

      NORMALIZE: if (shift_count != '0) shift_count <= shift_count - 2'd1;

      LOAD: load_tick <= '0;

      WINDOW: begin
        if (load_active)              load_tick   <= load_tick + 4'd1;
        else if (load_pipe == '0)     shift_count <= window_shift;
      end

      SHIFT: if (shift_count != '0) shift_count <= shift_count - 2'd1;

      DIVIDE: if (divide_done) begin
        if (divide_overflow) begin
          failed <= 1'b1;
        end else begin
          estimate <= divide_quotient;
          case (quotient_index)
            2'd0: begin
              sequence_address <= 9'(CORRECT_START_0);
              sequence_length  <= 9'(CORRECT_LENGTH);
            end
            2'd1: begin
              sequence_address <= 9'(CORRECT_START_1);
              sequence_length  <= 9'(CORRECT_LENGTH);
            end
            default: begin
              sequence_address <= 9'(CORRECT_START_2);
              sequence_length  <= 9'(CORRECT_LENGTH_2);
            end
          endcase
        end
      end

      CORRECT: if (!sequence_start && !pipeline_busy) quotient <= estimate - 25'(remainder_negative);

      // Above 2^23 - 1, or above 2^23 for a negative coefficient
      QUOTIENT: quotient_high <= quotient[24] || (quotient[23] && (!quotient_negative || quotient[22:0] != '0));

      RESULT: begin
        case (quotient_index)
          2'd0:    c0 <= quotient_negative ? -24'(quotient) : 24'(quotient);
          2'd1:    c1 <= quotient_negative ? -24'(quotient) : 24'(quotient);
          default: c2 <= quotient_negative ? -24'(quotient) : 24'(quotient);
        endcase
        if (quotient_high)                 failed         <= 1'b1;
        else if (quotient_index != 2'd2)   quotient_index <= quotient_index + 2'd1;
      end

      default: ;
    endcase
  end

endmodule
