// Set-up of the display lane tests once a frame and their row starts in every line blanking.
module display_engine (
  input  logic         clk,
  input  logic         reset,

  input  logic         frame_start,
  input  logic         start,               // snapshot copied
  input  logic         row_start,           // first blanking clock before a tested row
  input  logic         first_row,           // with row_start, before the first tested row

  input  logic [9:0]   half_width,          // W_D / 2
  input  logic [161:0] homography,          // H11 in bits 17:0, row order
  input  logic [4:0]   e1,
  input  logic [4:0]   e2,
  input  logic [15:0]  zmin,
  input  logic [15:0]  zmax,
  input  logic [95:0]  c0,                  // lane i in bits 24 i + 23 .. 24 i
  input  logic [95:0]  c1,
  input  logic [95:0]  c2,

  output logic         rows_valid,          // the tests of this frame are being stepped

  output logic         clear_value,         // test controls, one cycle ahead of their effect
  output logic         clear_first,
  output logic         add_value,
  output logic         add_first,
  output logic         push,
  output logic [115:0] chain
);

  // The set-up evaluates every test at six points around the first pixel of
  // row H_D / 2 - 1 and turns the values into forward differences. All
  // arithmetic is modulo 2^116, which is exact because every test value at a
  // pixel fits 116 bits signed.

  localparam int TESTS = 11;

  // MEMORY MAP
  // Set-up words are {0, page, lane, point}. Difference words are
  // {1, 0, test, word}, with tests 0 .. 2 for the road and 3 + 2 lane + {0, 1}
  // for the two sides of each lane.
  localparam logic [2:0] PAGE_COORD  = 3'd0;   // x at dx = 0 .. 2 in lane 0, y at dy = 0 .. 2 in lane 1
  localparam logic [2:0] PAGE_S      = 3'd1;   // S1, S2 and S3 in lanes 0, 1 and 2
  localparam logic [2:0] PAGE_POINT  = 3'd2;   // terms shared by the lanes
  localparam logic [2:0] PAGE_POINT2 = 3'd3;
  localparam logic [2:0] PAGE_LOWER  = 3'd4;   // F - B - 1 of each lane
  localparam logic [2:0] PAGE_UPPER  = 3'd5;   // F + B of each lane
  localparam logic [2:0] PAGE_ROAD   = 3'd6;   // S3 - 1, lower and upper Z test

  localparam logic [1:0] POINT_SQUARE2 = 2'd0;  // 2^(2 e2) S2^2
  localparam logic [1:0] POINT_STROKE  = 2'd1;  // 2 B + 1
  localparam logic [1:0] POINT_SCALED3 = 2'd2;  // 2^33 S3
  localparam logic [1:0] POINT_SCALED2 = 2'd3;  // 2^(17 + e2) S2
  localparam logic [1:0] POINT_OFFSET  = 2'd0;  // 2^(33 + e1) S1 - 41 2^33 S3, second page
  localparam logic [1:0] POINT_SQUARE3 = 2'd1;  // S3^2, second page
  localparam logic [1:0] POINT_ROW     = 2'd2;  // lane row term, second page

  localparam logic [2:0] WORD_VALUE       = 3'd0;
  localparam logic [2:0] WORD_ROW_STEP    = 3'd1;
  localparam logic [2:0] WORD_ROW_SECOND  = 3'd2;
  localparam logic [2:0] WORD_FIRST       = 3'd3;
  localparam logic [2:0] WORD_FIRST_STEP  = 3'd4;
  localparam logic [2:0] WORD_SECOND      = 3'd5;

  // PROGRAM FORMAT
  localparam logic [2:0] OP_NOP    = 3'd0;
  localparam logic [2:0] OP_MAC    = 3'd1;   // accumulator += multiplier x (multiplicand << shift)
  localparam logic [2:0] OP_HOLD   = 3'd2;   // held multiplier = memory word
  localparam logic [2:0] OP_WRITE  = 3'd3;
  localparam logic [2:0] OP_FINISH = 3'd4;

  localparam logic [4:0] SRC_H11       = 5'd0;   // H11 .. H33 are 0 .. 8
  localparam logic [4:0] SRC_H12       = 5'd1;
  localparam logic [4:0] SRC_H13       = 5'd2;
  localparam logic [4:0] SRC_H21       = 5'd3;
  localparam logic [4:0] SRC_H22       = 5'd4;
  localparam logic [4:0] SRC_H23       = 5'd5;
  localparam logic [4:0] SRC_H31       = 5'd6;
  localparam logic [4:0] SRC_H32       = 5'd7;
  localparam logic [4:0] SRC_H33       = 5'd8;
  localparam logic [4:0] SRC_ZMIN      = 5'd9;
  localparam logic [4:0] SRC_ZMAX      = 5'd10;
  localparam logic [4:0] SRC_LEFT      = 5'd11;  // x of column 0, -W_D / 2
  localparam logic [4:0] SRC_C0        = 5'd12;
  localparam logic [4:0] SRC_C1        = 5'd13;
  localparam logic [4:0] SRC_C2        = 5'd14;
  localparam logic [4:0] SRC_IMMEDIATE = 5'd15;
  localparam logic [4:0] SRC_HELD      = 5'd16;

  localparam logic [1:0] PLUS_NONE = 2'd0;
  localparam logic [1:0] PLUS_E1   = 2'd1;
  localparam logic [1:0] PLUS_E2   = 2'd2;
  localparam logic [1:0] PLUS_2E2  = 2'd3;

  localparam logic [1:0] MODE_SET   = 2'd0;
  localparam logic [1:0] MODE_TEST  = 2'd1;  // difference word of the current test
  localparam logic [1:0] MODE_VALUE = 2'd2;  // point value of the current test

  localparam logic [1:0] AT_FIXED = 2'd0;
  localparam logic [1:0] AT_POINT = 2'd1;
  localparam logic [1:0] AT_DX    = 2'd2;
  localparam logic [1:0] AT_DY    = 2'd3;

  localparam logic [1:0] LOOP_NONE  = 2'd0;
  localparam logic [1:0] LOOP_LANE  = 2'd1;
  localparam logic [1:0] LOOP_POINT = 2'd2;
  localparam logic [1:0] LOOP_TEST  = 2'd3;

  typedef struct packed {
    logic [1:0] mode;
    logic [2:0] page;
    logic       lane_loop;     // lane from the lane loop
    logic [1:0] lane;
    logic [1:0] point_mode;
    logic [2:0] point;         // or the word of a difference block
  } operand_t;

  typedef struct packed {
    logic [2:0] kind;
    logic       clear;         // accumulator cleared as the operands load
    logic       negate;
    logic [4:0] source;
    logic [7:0] immediate;
    logic [4:0] bits;          // multiplier bits less one, the top one weighs negative
    logic [5:0] shift;
    logic [1:0] plus;          // added to shift
    logic       one;           // multiplicand 1 instead of a memory word
    operand_t   operand;
    logic [1:0] loop;
    logic [6:0] target;
  } instruction_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic operand_t word(input logic [2:0] page, input logic [1:0] lane, input logic [1:0] point_mode);
    word            = '0;
    word.mode       = MODE_SET;
    word.page       = page;
    word.lane       = lane;
    word.point_mode = point_mode;
  endfunction

  function automatic operand_t fixed_word(input logic [2:0] page, input logic [1:0] lane, input logic [2:0] point);
    fixed_word       = word(page, lane, AT_FIXED);
    fixed_word.point = point;
  endfunction

  function automatic operand_t lane_word(input logic [2:0] page);
    lane_word           = word(page, 2'd0, AT_POINT);
    lane_word.lane_loop = 1'b1;
  endfunction

  function automatic operand_t test_word(input logic [1:0] mode, input logic [2:0] point);
    test_word       = '0;
    test_word.mode  = mode;
    test_word.point = point;
  endfunction

  function automatic instruction_t mac(input logic clear, input logic negate, input logic [4:0] source,
                                       input int immediate, input int bits, input int shift,
                                       input logic [1:0] plus, input operand_t operand);
    mac           = '0;
    mac.kind      = OP_MAC;
    mac.clear     = clear;
    mac.negate    = negate;
    mac.source    = source;
    mac.immediate = 8'(immediate);
    mac.bits      = 5'(bits - 1);
    mac.shift     = 6'(shift);
    mac.plus      = plus;
    mac.operand   = operand;
  endfunction

  // multiplicand 1, so the multiplier itself is added
  function automatic instruction_t add(input logic clear, input logic [4:0] source, input int immediate,
                                       input int bits);
    add     = mac(clear, 1'b0, source, immediate, bits, 0, PLUS_NONE, '0);
    add.one = 1'b1;
  endfunction

  function automatic instruction_t store(input operand_t operand, input logic [1:0] loop, input int target);
    store         = '0;
    store.kind    = OP_WRITE;
    store.operand = operand;
    store.loop    = loop;
    store.target  = 7'(target);
  endfunction

  function automatic instruction_t hold(input operand_t operand);
    hold         = '0;
    hold.kind    = OP_HOLD;
    hold.operand = operand;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // PROGRAM
  localparam int LANE_LOOP  = 49;
  localparam int POINT_LOOP = 12;
  localparam int TEST_LOOP  = 60;

  function automatic instruction_t program_word(input logic [6:0] pc);
    instruction_t i;
    i = '0;
    case (pc)
      // x of dx = 0 .. 2 and y of dy = 0 .. 2, from the first pixel of row H_D / 2 - 1
      7'd0:  i = add(1'b1, SRC_LEFT, 0, 12);
      7'd1:  i = store(fixed_word(PAGE_COORD, 2'd0, 3'd0), LOOP_NONE, 0);
      7'd2:  i = add(1'b0, SRC_IMMEDIATE, 1, 2);
      7'd3:  i = store(fixed_word(PAGE_COORD, 2'd0, 3'd1), LOOP_NONE, 0);
      7'd4:  i = add(1'b0, SRC_IMMEDIATE, 1, 2);
      7'd5:  i = store(fixed_word(PAGE_COORD, 2'd0, 3'd2), LOOP_NONE, 0);
      7'd6:  i = add(1'b1, SRC_IMMEDIATE, -1, 2);
      7'd7:  i = store(fixed_word(PAGE_COORD, 2'd1, 3'd0), LOOP_NONE, 0);
      7'd8:  i = add(1'b0, SRC_IMMEDIATE, 1, 2);
      7'd9:  i = store(fixed_word(PAGE_COORD, 2'd1, 3'd1), LOOP_NONE, 0);
      7'd10: i = add(1'b0, SRC_IMMEDIATE, 1, 2);
      7'd11: i = store(fixed_word(PAGE_COORD, 2'd1, 3'd2), LOOP_NONE, 0);

      // S1, S2 and S3 at the point
      7'd12: i = mac(1'b1, 1'b0, SRC_H11, 0, 18, 0, PLUS_NONE, word(PAGE_COORD, 2'd0, AT_DX));
      7'd13: i = mac(1'b0, 1'b0, SRC_H12, 0, 18, 0, PLUS_NONE, word(PAGE_COORD, 2'd1, AT_DY));
      7'd14: i = add(1'b0, SRC_H13, 0, 18);
      7'd15: i = store(word(PAGE_S, 2'd0, AT_POINT), LOOP_NONE, 0);
      7'd16: i = mac(1'b1, 1'b0, SRC_H21, 0, 18, 0, PLUS_NONE, word(PAGE_COORD, 2'd0, AT_DX));
      7'd17: i = mac(1'b0, 1'b0, SRC_H22, 0, 18, 0, PLUS_NONE, word(PAGE_COORD, 2'd1, AT_DY));
      7'd18: i = add(1'b0, SRC_H23, 0, 18);
      7'd19: i = store(word(PAGE_S, 2'd1, AT_POINT), LOOP_NONE, 0);
      7'd20: i = mac(1'b1, 1'b0, SRC_H31, 0, 18, 0, PLUS_NONE, word(PAGE_COORD, 2'd0, AT_DX));
      7'd21: i = mac(1'b0, 1'b0, SRC_H32, 0, 18, 0, PLUS_NONE, word(PAGE_COORD, 2'd1, AT_DY));
      7'd22: i = add(1'b0, SRC_H33, 0, 18);
      7'd23: i = store(word(PAGE_S, 2'd2, AT_POINT), LOOP_NONE, 0);

      // Terms shared by the lanes
      7'd24: i = hold(word(PAGE_S, 2'd1, AT_POINT));
      7'd25: i = mac(1'b1, 1'b0, SRC_HELD, 0, 28, 0, PLUS_2E2, word(PAGE_S, 2'd1, AT_POINT));
      7'd26: i = store(word(PAGE_POINT, POINT_SQUARE2, AT_POINT), LOOP_NONE, 0);
      7'd27: i = hold(word(PAGE_S, 2'd2, AT_POINT));     // S3 stays held through the lane loop
      7'd28: i = mac(1'b1, 1'b0, SRC_HELD, 0, 28, 0, PLUS_NONE, word(PAGE_S, 2'd2, AT_POINT));
      7'd29: i = store(word(PAGE_POINT2, POINT_SQUARE3, AT_POINT), LOOP_NONE, 0);
      7'd30: i = mac(1'b1, 1'b0, SRC_IMMEDIATE, 41, 7, 34, PLUS_NONE, word(PAGE_POINT2, POINT_SQUARE3, AT_POINT));
      7'd31: i = add(1'b0, SRC_IMMEDIATE, 1, 2);
      7'd32: i = store(word(PAGE_POINT, POINT_STROKE, AT_POINT), LOOP_NONE, 0);
      7'd33: i = mac(1'b1, 1'b0, SRC_IMMEDIATE, 1, 2, 33, PLUS_NONE, word(PAGE_S, 2'd2, AT_POINT));
      7'd34: i = store(word(PAGE_POINT, POINT_SCALED3, AT_POINT), LOOP_NONE, 0);
      7'd35: i = mac(1'b1, 1'b0, SRC_IMMEDIATE, 1, 2, 17, PLUS_E2, word(PAGE_S, 2'd1, AT_POINT));
      7'd36: i = store(word(PAGE_POINT, POINT_SCALED2, AT_POINT), LOOP_NONE, 0);
      7'd37: i = mac(1'b1, 1'b0, SRC_IMMEDIATE, 1, 2, 33, PLUS_E1, word(PAGE_S, 2'd0, AT_POINT));
      7'd38: i = mac(1'b0, 1'b0, SRC_IMMEDIATE, -41, 7, 33, PLUS_NONE, word(PAGE_S, 2'd2, AT_POINT));
      7'd39: i = store(word(PAGE_POINT2, POINT_OFFSET, AT_POINT), LOOP_NONE, 0);

      // Road tests
      7'd40: i = mac(1'b1, 1'b0, SRC_IMMEDIATE, 1, 2, 0, PLUS_NONE, word(PAGE_S, 2'd2, AT_POINT));
      7'd41: i = add(1'b0, SRC_IMMEDIATE, -1, 2);
      7'd42: i = store(word(PAGE_ROAD, 2'd0, AT_POINT), LOOP_NONE, 0);
      7'd43: i = mac(1'b1, 1'b0, SRC_IMMEDIATE, 1, 2, 0, PLUS_E2, word(PAGE_S, 2'd1, AT_POINT));
      7'd44: i = mac(1'b0, 1'b1, SRC_ZMIN, 0, 16, 0, PLUS_NONE, word(PAGE_S, 2'd2, AT_POINT));
      7'd45: i = store(word(PAGE_ROAD, 2'd1, AT_POINT), LOOP_NONE, 0);
      7'd46: i = mac(1'b1, 1'b0, SRC_ZMAX, 0, 16, 0, PLUS_NONE, word(PAGE_S, 2'd2, AT_POINT));
      7'd47: i = mac(1'b0, 1'b0, SRC_IMMEDIATE, -1, 2, 0, PLUS_E2, word(PAGE_S, 2'd1, AT_POINT));
      7'd48: i = store(word(PAGE_ROAD, 2'd2, AT_POINT), LOOP_NONE, 0);

      // Lane tests, F - B - 1 = S3 (row term) - 2^(2 e2) c2 S2^2 - 1 and F + B
      7'd49: i = mac(1'b1, 1'b0, SRC_IMMEDIATE, 1, 2, 0, PLUS_NONE, word(PAGE_POINT2, POINT_OFFSET, AT_POINT));
      7'd50: i = mac(1'b0, 1'b1, SRC_C0, 0, 24, 0, PLUS_NONE, word(PAGE_POINT, POINT_SCALED3, AT_POINT));
      7'd51: i = mac(1'b0, 1'b1, SRC_C1, 0, 24, 0, PLUS_NONE, word(PAGE_POINT, POINT_SCALED2, AT_POINT));
      7'd52: i = store(word(PAGE_POINT2, POINT_ROW, AT_POINT), LOOP_NONE, 0);
      7'd53: i = mac(1'b1, 1'b0, SRC_HELD, 0, 28, 0, PLUS_NONE, word(PAGE_POINT2, POINT_ROW, AT_POINT));
      7'd54: i = mac(1'b0, 1'b1, SRC_C2, 0, 24, 0, PLUS_NONE, word(PAGE_POINT, POINT_SQUARE2, AT_POINT));
      7'd55: i = add(1'b0, SRC_IMMEDIATE, -1, 2);
      7'd56: i = store(lane_word(PAGE_LOWER), LOOP_NONE, 0);
      7'd57: i = mac(1'b0, 1'b0, SRC_IMMEDIATE, 1, 2, 0, PLUS_NONE, word(PAGE_POINT, POINT_STROKE, AT_POINT));
      7'd58: i = store(lane_word(PAGE_UPPER), LOOP_LANE, LANE_LOOP);
      7'd59: begin i.kind = OP_NOP; i.loop = LOOP_POINT; i.target = 7'(POINT_LOOP); end

      // Forward differences from the values at points (0, 0), (1, 0), (2, 0), (0, 1), (0, 2) and (1, 1)
      7'd60: i = mac(1'b1, 1'b0, SRC_IMMEDIATE, 1, 2, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd0));
      7'd61: i = store(test_word(MODE_TEST, WORD_VALUE), LOOP_NONE, 0);
      7'd62: i = mac(1'b1, 1'b0, SRC_IMMEDIATE, 1, 2, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd1));
      7'd63: i = mac(1'b0, 1'b0, SRC_IMMEDIATE, -1, 2, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd0));
      7'd64: i = store(test_word(MODE_TEST, WORD_FIRST), LOOP_NONE, 0);
      7'd65: i = mac(1'b1, 1'b0, SRC_IMMEDIATE, 1, 2, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd2));
      7'd66: i = mac(1'b0, 1'b0, SRC_IMMEDIATE, -2, 3, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd1));
      7'd67: i = mac(1'b0, 1'b0, SRC_IMMEDIATE, 1, 2, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd0));
      7'd68: i = store(test_word(MODE_TEST, WORD_SECOND), LOOP_NONE, 0);
      7'd69: i = mac(1'b1, 1'b0, SRC_IMMEDIATE, 1, 2, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd3));
      7'd70: i = mac(1'b0, 1'b0, SRC_IMMEDIATE, -1, 2, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd0));
      7'd71: i = store(test_word(MODE_TEST, WORD_ROW_STEP), LOOP_NONE, 0);
      7'd72: i = mac(1'b1, 1'b0, SRC_IMMEDIATE, 1, 2, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd4));
      7'd73: i = mac(1'b0, 1'b0, SRC_IMMEDIATE, -2, 3, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd3));
      7'd74: i = mac(1'b0, 1'b0, SRC_IMMEDIATE, 1, 2, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd0));
      7'd75: i = store(test_word(MODE_TEST, WORD_ROW_SECOND), LOOP_NONE, 0);
      7'd76: i = mac(1'b1, 1'b0, SRC_IMMEDIATE, 1, 2, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd5));
      7'd77: i = mac(1'b0, 1'b0, SRC_IMMEDIATE, -1, 2, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd1));
      7'd78: i = mac(1'b0, 1'b0, SRC_IMMEDIATE, -1, 2, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd3));
      7'd79: i = mac(1'b0, 1'b0, SRC_IMMEDIATE, 1, 2, 0, PLUS_NONE, test_word(MODE_VALUE, 3'd0));
      7'd80: i = store(test_word(MODE_TEST, WORD_FIRST_STEP), LOOP_TEST, TEST_LOOP);
      default: i.kind = OP_FINISH;
    endcase
    return i;
  endfunction

  // ADDRESSES
  function automatic logic [1:0] point_dx(input logic [2:0] point);
    case (point)
      3'd1, 3'd5: point_dx = 2'd1;
      3'd2:       point_dx = 2'd2;
      default:    point_dx = 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] point_dy(input logic [2:0] point);
    case (point)
      3'd3, 3'd5: point_dy = 2'd1;
      3'd4:       point_dy = 2'd2;
      default:    point_dy = 2'd0;
    endcase
  endfunction

  function automatic logic [8:0] address_of(input operand_t operand, input logic [1:0] lane, input logic [2:0] point,
                                            input logic [3:0] test);
    logic [2:0] point_field;
    logic [1:0] lane_field;
    logic [2:0] side;
    case (operand.point_mode)
      AT_POINT: point_field = point;
      AT_DX:    point_field = {1'b0, point_dx(point)};
      AT_DY:    point_field = {1'b0, point_dy(point)};
      default:  point_field = operand.point;
    endcase
    lane_field = operand.lane_loop ? lane : operand.lane;
    side       = 3'(test - 4'd3);
    case (operand.mode)
      MODE_TEST:  address_of = {2'b10, test, operand.point};
      MODE_VALUE: address_of = test < 4'd3 ? {1'b0, PAGE_ROAD, test[1:0], operand.point}
                                           : {1'b0, side[0] ? PAGE_UPPER : PAGE_LOWER, side[2:1], operand.point};
      default:    address_of = {1'b0, operand.page, lane_field, point_field};
    endcase
  endfunction

  // DATAPATH CONTROL
  // Driven by the program while it runs and by the row sequence in blanking.
  logic         control_multiplicand_one;
  logic         control_multiplicand_load;
  logic         control_multiplicand_shift;
  logic         control_multiplier_load;
  logic         control_multiplier_shift;
  logic         control_hold;
  logic         control_clear;
  logic         control_add;
  logic         control_bit;
  logic         control_negate;
  logic         control_write;
  logic [8:0]   control_write_address;
  logic [8:0]   control_read_address;
  logic         control_chain;

  // MEMORY
  logic [115:0] memory [0:511];
  logic [115:0] read_data;
  logic [115:0] accumulator;

  always_ff @(posedge clk) begin
    if (control_write) memory[control_write_address] <= accumulator;
    read_data <= memory[control_read_address];
  end

  // MULTIPLY-ACCUMULATE
  // One multiplier bit a cycle, least significant first. The multiplicand
  // doubles every cycle, which also gives the shift ahead of the product.
  logic [115:0] multiplicand;
  logic [31:0]  multiplier;
  logic [31:0]  held;
  logic [31:0]  source_value;
  logic [115:0] addend;
  logic [116:0] sum;

  // The extra low bit carries the increment of a negation.
  assign addend = {116{control_bit}} & (multiplicand ^ {116{control_negate}});
  assign sum    = {accumulator, 1'b1} + {addend, control_bit & control_negate};

  always_ff @(posedge clk) begin
    if (control_multiplicand_one)        multiplicand <= 116'd1;
    else if (control_multiplicand_load)  multiplicand <= read_data;
    else if (control_multiplicand_shift) multiplicand <= multiplicand << 1;

    if (control_multiplier_load)       multiplier <= source_value;
    else if (control_multiplier_shift) multiplier <= {multiplier[31], multiplier[31:1]};

    if (control_hold) held <= read_data[31:0];

    if (control_clear)    accumulator <= '0;
    else if (control_add) accumulator <= sum[116:1];

    if (control_chain) chain <= accumulator;
  end

  // PROGRAM SEQUENCER
  localparam logic [2:0] RUN_IDLE     = 3'd0;
  localparam logic [2:0] RUN_FETCH    = 3'd1;
  localparam logic [2:0] RUN_EXECUTE  = 3'd2;
  localparam logic [2:0] RUN_LOAD     = 3'd3;
  localparam logic [2:0] RUN_SHIFT    = 3'd4;
  localparam logic [2:0] RUN_MULTIPLY = 3'd5;
  localparam logic [2:0] RUN_NEXT     = 3'd6;

  logic [2:0]   run_state;
  logic [6:0]   pc;
  instruction_t instruction;
  logic [1:0]   lane_index;
  logic [2:0]   point_index;
  logic [3:0]   test_index;
  logic [6:0]   shift_count;
  logic [4:0]   bit_count;
  logic         last_bit;      // the multiplier bit of negative weight
  logic [6:0]   shift_total;
  logic [8:0]   operand_address;
  logic         setup_done;

  assign operand_address = address_of(instruction.operand, lane_index, point_index, test_index);

  always_comb begin
    case (instruction.plus)
      PLUS_E1:  shift_total = 7'(instruction.shift) + 7'(e1);
      PLUS_E2:  shift_total = 7'(instruction.shift) + 7'(e2);
      PLUS_2E2: shift_total = 7'(instruction.shift) + 7'({e2, 1'b0});
      default:  shift_total = 7'(instruction.shift);
    endcase
  end

  always_comb begin
    case (instruction.source)
      SRC_H11, SRC_H12, SRC_H13, SRC_H21, SRC_H22, SRC_H23, SRC_H31, SRC_H32, SRC_H33:
                     source_value = 32'($signed(homography[instruction.source * 18 +: 18]));
      SRC_ZMIN:      source_value = 32'($signed(zmin));
      SRC_ZMAX:      source_value = 32'($signed(zmax));
      SRC_LEFT:      source_value = -32'(half_width);
      SRC_C0:        source_value = 32'($signed(c0[lane_index * 24 +: 24]));
      SRC_C1:        source_value = 32'($signed(c1[lane_index * 24 +: 24]));
      SRC_C2:        source_value = 32'($signed(c2[lane_index * 24 +: 24]));
      SRC_IMMEDIATE: source_value = 32'($signed(instruction.immediate));
      default:       source_value = held;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      run_state   <= RUN_IDLE;
      setup_done  <= 1'b0;
    end else begin
      case (run_state)
        RUN_IDLE: begin
          pc          <= '0;
          lane_index  <= '0;
          point_index <= '0;
          test_index  <= '0;
          if (start) run_state <= RUN_FETCH;
        end

        RUN_FETCH: begin
          instruction <= program_word(pc);
          run_state   <= RUN_EXECUTE;
        end

        RUN_EXECUTE: begin
          case (instruction.kind)
            OP_MAC, OP_HOLD: run_state <= RUN_LOAD;
            OP_FINISH: begin
              setup_done <= 1'b1;
              run_state  <= RUN_IDLE;
            end
            default: run_state <= RUN_NEXT;
          endcase
        end

        RUN_LOAD: begin
          shift_count <= shift_total;
          bit_count   <= instruction.bits;
          last_bit    <= instruction.bits == 5'd0;
          if (instruction.kind == OP_HOLD) run_state <= RUN_NEXT;
          else if (shift_total != 7'd0)    run_state <= RUN_SHIFT;
          else                             run_state <= RUN_MULTIPLY;
        end

        RUN_SHIFT: begin
          shift_count <= shift_count - 7'd1;
          if (shift_count == 7'd1) run_state <= RUN_MULTIPLY;
        end

        RUN_MULTIPLY: begin
          bit_count <= bit_count - 5'd1;
          last_bit  <= bit_count == 5'd1;
          if (last_bit) run_state <= RUN_NEXT;
        end

        RUN_NEXT: begin
          run_state <= RUN_FETCH;
          pc        <= pc + 7'd1;
          case (instruction.loop)
            LOOP_LANE: begin
              lane_index <= lane_index + 2'd1;
              if (lane_index != 2'd3) pc <= instruction.target;
            end
            LOOP_POINT: begin
              point_index <= point_index == 3'd5 ? 3'd0 : point_index + 3'd1;
              if (point_index != 3'd5) pc <= instruction.target;
            end
            LOOP_TEST: begin
              test_index <= test_index + 4'd1;
              if (test_index != 4'(TESTS - 1)) pc <= instruction.target;
            end
            default: ;
          endcase
        end

        default: run_state <= RUN_IDLE;
      endcase
    end
  end

  // ROW SEQUENCE
  // Four phases over the eleven tests, each reading its operands from the
  // difference words:
  //   value      = value + row step          (written back and pushed)
  //   row step   = row step + row second     (written back)
  //   first      = first + first step        (written back and pushed)
  //   second                                 (pushed)
  // A two-word phase issues a read every cycle for two cycles in three, and
  // the push phase every other cycle, so the accumulator is never cleared
  // while it adds. After the value pushes the tests add them into the first
  // difference and then into the value, after the first pushes into the first
  // difference, and the second pushes stay in the chain. The sequence takes
  // 124 cycles from row_start to the last test update.
  localparam logic [1:0] END_NONE   = 2'd0;
  localparam logic [1:0] END_VALUE  = 2'd1;
  localparam logic [1:0] END_FIRST  = 2'd2;

  typedef struct packed {
    logic       valid;
    logic       clear;
    logic       write;
    logic       push;
    logic [8:0] address;     // write address
    logic [1:0] last;        // last push of a phase
  } row_read_t;

  logic        row_busy;
  logic [1:0]  row_phase;
  logic [3:0]  row_test;
  logic [1:0]  row_sub;
  row_read_t   row_read;
  row_read_t   row_load;
  row_read_t   row_add;
  row_read_t   row_finish;
  logic [8:0]  row_read_address;
  logic [1:0]  row_after;    // test steps after the last push of a phase
  logic        row_after_value;

  always_comb begin
    row_read         = '0;
    row_read_address = '0;
    if (row_busy) begin
      case (row_phase)
        2'd0: begin
          row_read.valid   = row_sub != 2'd2;
          row_read.clear   = row_sub == 2'd0;
          row_read.write   = row_sub == 2'd1;
          row_read.push    = row_sub == 2'd1;
          row_read.address = {2'b10, row_test, WORD_VALUE};
          row_read.last    = (row_sub == 2'd1 && row_test == 4'(TESTS - 1)) ? END_VALUE : END_NONE;
          row_read_address = {2'b10, row_test, row_sub == 2'd0 ? WORD_VALUE : WORD_ROW_STEP};
        end
        2'd1: begin
          row_read.valid   = row_sub != 2'd2;
          row_read.clear   = row_sub == 2'd0;
          row_read.write   = row_sub == 2'd1;
          row_read.address = {2'b10, row_test, WORD_ROW_STEP};
          row_read_address = {2'b10, row_test, row_sub == 2'd0 ? WORD_ROW_STEP : WORD_ROW_SECOND};
        end
        2'd2: begin
          row_read.valid   = row_sub != 2'd2;
          row_read.clear   = row_sub == 2'd0;
          row_read.write   = row_sub == 2'd1;
          row_read.push    = row_sub == 2'd1;
          row_read.address = {2'b10, row_test, WORD_FIRST};
          row_read.last    = (row_sub == 2'd1 && row_test == 4'(TESTS - 1)) ? END_FIRST : END_NONE;
          row_read_address = {2'b10, row_test, row_sub == 2'd0 ? WORD_FIRST : WORD_FIRST_STEP};
        end
        default: begin
          row_read.valid   = row_sub == 2'd0;
          row_read.clear   = row_sub == 2'd0;
          row_read.push    = row_sub == 2'd0;
          row_read_address = {2'b10, row_test, WORD_SECOND};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      row_busy   <= 1'b0;
      rows_valid <= 1'b0;
      row_load   <= '0;
      row_add    <= '0;
      row_finish <= '0;
      row_after  <= 2'd0;
      row_after_value <= 1'b0;
    end else begin
      row_load   <= row_read;
      row_add    <= row_load;
      row_finish <= row_add;

      if (row_start && first_row) rows_valid <= setup_done && run_state == RUN_IDLE;

      if (row_start && (first_row ? setup_done && run_state == RUN_IDLE : rows_valid)) begin
        row_busy  <= 1'b1;
        row_phase <= 2'd0;
        row_test  <= '0;
        row_sub   <= '0;
      end else if (row_busy) begin
        if (row_sub == (row_phase == 2'd3 ? 2'd1 : 2'd2)) begin
          row_sub  <= '0;
          row_test <= row_test + 4'd1;
          if (row_test == 4'(TESTS - 1)) begin
            row_test  <= '0;
            row_phase <= row_phase + 2'd1;
            if (row_phase == 2'd3) row_busy <= 1'b0;
          end
        end else begin
          row_sub <= row_sub + 2'd1;
        end
      end

      row_after       <= row_finish.last;
      row_after_value <= row_after == END_VALUE;
    end
  end

  logic unused_bits;
  assign unused_bits = ^{sum[0], row_finish.clear};

  // TEST CONTROLS
  always_comb begin
    clear_value = row_start;
    clear_first = row_start || row_after_value;
    add_first   = row_after == END_VALUE || row_after == END_FIRST;
    add_value   = row_after_value;
    push        = row_finish.push;
  end

  // CONTROL SELECTION
  always_comb begin
    control_multiplicand_one   = 1'b0;
    control_multiplicand_load  = 1'b0;
    control_multiplicand_shift = 1'b0;
    control_multiplier_load    = 1'b0;
    control_multiplier_shift   = 1'b0;
    control_hold               = 1'b0;
    control_clear              = 1'b0;
    control_add                = 1'b0;
    control_bit                = 1'b0;
    control_negate             = 1'b0;
    control_write              = 1'b0;
    control_write_address      = operand_address;
    control_read_address       = operand_address;
    control_chain              = 1'b0;

    case (run_state)
      RUN_EXECUTE: control_write = instruction.kind == OP_WRITE;
      RUN_LOAD: begin
        control_hold              = instruction.kind == OP_HOLD;
        control_multiplicand_one  = instruction.kind == OP_MAC && instruction.one;
        control_multiplicand_load = instruction.kind == OP_MAC;
        control_multiplier_load   = instruction.kind == OP_MAC;
        control_clear             = instruction.kind == OP_MAC && instruction.clear;
      end
      RUN_SHIFT: control_multiplicand_shift = 1'b1;
      RUN_MULTIPLY: begin
        control_multiplicand_shift = 1'b1;
        control_multiplier_shift   = 1'b1;
        control_add                = 1'b1;
        control_bit                = multiplier[0];
        control_negate             = instruction.negate ^ last_bit;
      end
      default: ;
    endcase

    if (row_busy || row_load.valid || row_add.valid || row_finish.valid) begin
      control_read_address      = row_read_address;
      control_multiplicand_load = row_load.valid;
      control_clear             = row_load.clear;
      control_add               = row_add.valid;
      control_bit               = 1'b1;
      control_negate            = 1'b0;
      control_write             = row_finish.write;
      control_write_address     = row_finish.address;
      control_chain             = row_finish.push;
    end
  end

endmodule
