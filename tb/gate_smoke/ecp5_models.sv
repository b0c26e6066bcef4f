// Simulation models of the ECP5 cells that the Yosys library leaves as black boxes.
`timescale 1ns / 1ps

// PLL
// The project's behavioural PLL stands in for the cell, so the netlist and the
// RTL see the same clocks and the same lock time.
module EHXPLLL #(
  parameter CLKI_DIV        = 1,
  parameter CLKFB_DIV       = 1,
  parameter CLKOP_DIV       = 8,
  parameter CLKOS_DIV       = 8,
  parameter CLKOS2_DIV      = 8,
  parameter CLKOS3_DIV      = 8,
  parameter CLKOP_ENABLE    = "ENABLED",
  parameter CLKOS_ENABLE    = "DISABLED",
  parameter CLKOS2_ENABLE   = "DISABLED",
  parameter CLKOS3_ENABLE   = "DISABLED",
  parameter CLKOP_CPHASE    = 0,
  parameter CLKOS_CPHASE    = 0,
  parameter CLKOS2_CPHASE   = 0,
  parameter CLKOS3_CPHASE   = 0,
  parameter CLKOP_FPHASE    = 0,
  parameter CLKOS_FPHASE    = 0,
  parameter CLKOS2_FPHASE   = 0,
  parameter CLKOS3_FPHASE   = 0,
  parameter FEEDBK_PATH     = "CLKOP",
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter STDBY_ENABLE    = "DISABLED",
  parameter DPHASE_SOURCE   = "DISABLED",
  parameter PLLRST_ENA      = "DISABLED",
  parameter INTFB_WAKE      = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  initial begin
    if (FEEDBK_PATH != "CLKOP" || CLKOP_ENABLE != "ENABLED" || CLKOS_ENABLE != "DISABLED"
        || CLKOS2_ENABLE != "DISABLED" || CLKOS3_ENABLE != "DISABLED" || PLLRST_ENA != "DISABLED"
        || STDBY_ENABLE != "DISABLED" || DPHASE_SOURCE != "DISABLED")
      $fatal(1, "EHXPLLL %m: only CLKOP with CLKOP feedback is modelled");
  end

  ecp5_pll #(.CLKI_DIV(CLKI_DIV), .CLKFB_DIV(CLKFB_DIV), .CLKOP_DIV(CLKOP_DIV)) model (
    .clk_in  (CLKI),
    .clk_out (CLKOP),
    .locked  (LOCK)
  );

  assign CLKOS    = 1'b0;
  assign CLKOS2   = 1'b0;
  assign CLKOS3   = 1'b0;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  wire unused = ^{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST,
                  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule

// INPUT DDR
// Q0 is the sample of a rising edge of SCLK and Q1 that of the falling edge
// after it, both presented at the next rising edge.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  reg rise_held   = 1'b0;
  reg fall_held   = 1'b0;
  reg rise_sample = 1'b0;
  reg fall_sample = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) rise_held <= 1'b0;
    else     rise_held <= D;
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_held <= 1'b0;
    else     fall_held <= D;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_sample <= 1'b0;
      fall_sample <= 1'b0;
    end else begin
      rise_sample <= rise_held;
      fall_sample <= fall_held;
    end
  end

  assign Q0 = rise_sample;
  assign Q1 = fall_sample;

endmodule

// OUTPUT DDR
// D0 leaves while SCLK is high and D1 while it is low, both taken at the
// rising edge.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg first  = 1'b0;
  reg second = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;

endmodule

// MULTIPLIER
// The input, pipeline and output registers are modelled with their clock,
// enable and reset selections. The sign inputs travel with their operand
// registers. Shift-chain sources and the bypass mode are not modelled.
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
  input  B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
  input  C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
  output P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17,
  output P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35,
  output SIGNEDP
);

  initial begin
    if (MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D %m: the bypass mode is not modelled");
  end

  wire [3:0] clocks  = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets  = {RST3, RST2, RST1, RST0};

  // OPERANDS
  wire [18:0] a_in = {SIGNEDA, A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [18:0] b_in = {SIGNEDB, B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [18:0] a_held;
  wire [18:0] b_held;

  mult18_register #(.WIDTH(19), .CLK(REG_INPUTA_CLK), .CE(REG_INPUTA_CE), .RST(REG_INPUTA_RST), .RESETMODE(RESETMODE))
    input_a (.clocks(clocks), .enables(enables), .resets(resets), .d(a_in), .q(a_held));

  mult18_register #(.WIDTH(19), .CLK(REG_INPUTB_CLK), .CE(REG_INPUTB_CE), .RST(REG_INPUTB_RST), .RESETMODE(RESETMODE))
    input_b (.clocks(clocks), .enables(enables), .resets(resets), .d(b_in), .q(b_held));

  // PRODUCT
  // A shift-chain source is not modelled, so it gives an unknown product.
  wire signed [18:0] a_wide  = SOURCEA === 1'b0 ? {a_held[18] & a_held[17], a_held[17:0]} : 19'bx;
  wire signed [18:0] b_wide  = SOURCEB === 1'b0 ? {b_held[18] & b_held[17], b_held[17:0]} : 19'bx;
  wire signed [37:0] product = a_wide * b_wide;
  wire        [36:0] pipeline;
  wire        [36:0] result;

  mult18_register #(.WIDTH(37), .CLK(REG_PIPELINE_CLK), .CE(REG_PIPELINE_CE), .RST(REG_PIPELINE_RST), .RESETMODE(RESETMODE))
    pipeline_stage (.clocks(clocks), .enables(enables), .resets(resets),
                    .d({a_held[18] | b_held[18], product[35:0]}), .q(pipeline));

  mult18_register #(.WIDTH(37), .CLK(REG_OUTPUT_CLK), .CE(REG_OUTPUT_CE), .RST(REG_OUTPUT_RST), .RESETMODE(RESETMODE))
    output_stage (.clocks(clocks), .enables(enables), .resets(resets), .d(pipeline), .q(result));

  assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;

  wire unused = ^{C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17};

endmodule

// One register of the multiplier, or a wire when its clock is NONE. The last
// character of each selection ("CLK2", "CE1", "RST0") is the index.
module mult18_register #(
  parameter WIDTH     = 1,
  parameter CLK       = "NONE",
  parameter CE        = "CE0",
  parameter RST       = "RST0",
  parameter RESETMODE = "SYNC"
) (
  input  [3:0]       clocks,
  input  [3:0]       enables,
  input  [3:0]       resets,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  localparam CLOCK_INDEX  = CLK[7:0] - 8'h30;
  localparam ENABLE_INDEX = CE[7:0] - 8'h30;
  localparam RESET_INDEX  = RST[7:0] - 8'h30;

  if (CLK == "NONE") begin : wire_through
    assign q = d;
  end else begin : register
    wire clock  = clocks[CLOCK_INDEX[1:0]];
    wire enable = enables[ENABLE_INDEX[1:0]];
    wire reset  = resets[RESET_INDEX[1:0]];
    reg [WIDTH-1:0] held = {WIDTH{1'b0}};

    if (RESETMODE == "ASYNC") begin : async_reset
      always @(posedge clock or posedge reset) begin
        if (reset)       held <= {WIDTH{1'b0}};
        else if (enable) held <= d;
      end
    end else begin : sync_reset
      always @(posedge clock) begin
        if (reset)       held <= {WIDTH{1'b0}};
        else if (enable) held <= d;
      end
    end

    assign q = held;
  end

endmodule

// BLOCK RAM
// 1,024 lines of 18 bits in the layout of INITVAL. The x9, x18 and x36 modes
// are modelled with or without output registers, and x36 is the pseudo
// dual-port mode (writes on port A with DIA low and DIB high, reads on port B
// with DOA low and DOB high).
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Widths come as integers from the Yosys memory mapping and as strings
  // ("9") from a direct instance.
  localparam int WIDTH_A = DATA_WIDTH_A == "9" ? 9 : DATA_WIDTH_A == "18" ? 18 : DATA_WIDTH_A == "36" ? 36 : DATA_WIDTH_A;
  localparam int WIDTH_B = DATA_WIDTH_B == "9" ? 9 : DATA_WIDTH_B == "18" ? 18 : DATA_WIDTH_B == "36" ? 36 : DATA_WIDTH_B;
  localparam bit WIDE    = WIDTH_A == 36;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire clka = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clkb = CLKBMUX == "INV" ? ~CLKB : CLKB;

  reg [17:0] lines [0:1023];
  reg [17:0] doa      = 18'd0;   // port A read, x9 and x18
  reg [17:0] dob      = 18'd0;
  reg [17:0] wide_low = 18'd0;   // x36 read, low half
  reg [17:0] out_a    = 18'd0;   // output registers
  reg [17:0] out_b    = 18'd0;

  // CONTENTS
  wire [20479:0] initval = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
                            INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
                            INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
                            INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
                            INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
                            INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
                            INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
                            INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  initial begin
    if ((WIDTH_A != 9 && WIDTH_A != 18 && WIDTH_A != 36) || WIDTH_B != WIDTH_A)
      $fatal(1, "DP16KD %m: port widths %0d and %0d are not modelled", WIDTH_A, WIDTH_B);
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: REGMODE %s and %s are not modelled", REGMODE_A, REGMODE_B);
    if (WIDE && REGMODE_A != REGMODE_B)
      $fatal(1, "DP16KD %m: x36 mode with one output register is not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip-select decoding is not modelled");
    if (WIDTH_A == 9 && initval != '0)
      $fatal(1, "DP16KD %m: initial contents in x9 mode are not modelled");
    for (int line = 0; line < 1024; line++) lines[line] = initval[20 * line +: 18];
  end

  // LINE ACCESS
  // x9 and x18 address a line with bits 13:4, and x9 takes its half with bit 3.
  // x36 addresses a pair of lines with bits 13:5.
  function automatic [9:0] line_of(input [13:0] address, input bit high_line);
    line_of = WIDE ? {address[13:5], high_line} : address[13:4];
  endfunction

  function automatic [17:0] read_line(input [13:0] address, input bit high_line);
    reg [17:0] line;
    line = lines[line_of(address, high_line)];
    if (WIDTH_A == 9) read_line = {9'd0, address[3] ? line[17:9] : line[8:0]};
    else                   read_line = line;
  endfunction

  task automatic write_line(input [13:0] address, input [17:0] data, input [1:0] byte_enable, input bit high_line);
    reg [9:0] line;
    line = line_of(address, high_line);
    if (WIDTH_A == 9) begin
      if (address[3]) lines[line][17:9] <= data[8:0];
      else            lines[line][8:0]  <= data[8:0];
    end else begin
      if (byte_enable[0]) lines[line][8:0]  <= data[8:0];
      if (byte_enable[1]) lines[line][17:9] <= data[17:9];
    end
  endtask

  // WRITES
  always @(posedge clka) begin
    if (CEA && WEA) begin
      if (WIDE) begin
        write_line(ada, dia, ada[1:0], 1'b0);
        write_line(ada, dib, ada[3:2], 1'b1);
      end else begin
        write_line(ada, dia, ada[1:0], 1'b0);
      end
    end
  end

  always @(posedge clkb) begin
    if (CEB && WEB && !WIDE) write_line(adb, dib, adb[1:0], 1'b0);
  end

  // READS
  // A reset clears only the output latch. The write above lands after the read
  // in the same time step, so READBEFOREWRITE needs no special case.
  wire reset_a = RESETMODE == "ASYNC" ? RSTA : 1'b0;
  wire reset_b = RESETMODE == "ASYNC" ? RSTB : 1'b0;

  always @(posedge clka or posedge reset_a) begin
    if (RSTA) begin
      doa <= 18'd0;
    end else if (CEA && !WIDE) begin
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE") doa <= read_line(ada, 1'b0);
      else if (WRITEMODE_A == "WRITETHROUGH")       doa <= WIDTH_A == 9 ? {9'd0, dia[8:0]} : dia;
    end
  end

  always @(posedge clkb or posedge reset_b) begin
    if (RSTB) begin
      wide_low <= 18'd0;
      dob      <= 18'd0;
    end else if (CEB) begin
      if (WIDE) begin
        wide_low <= read_line(adb, 1'b0);
        dob      <= read_line(adb, 1'b1);
      end else if (!WEB || WRITEMODE_B == "READBEFOREWRITE") begin
        dob <= read_line(adb, 1'b0);
      end else if (WRITEMODE_B == "WRITETHROUGH") begin
        dob <= WIDTH_B == 9 ? {9'd0, dib[8:0]} : dib;
      end
    end
  end

  // OUTPUT REGISTERS
  // Each register takes its read latch at its own port's clock when OCE is
  // high. In x36 mode both halves are read on port B, so both registers run on
  // CLKB and OCEB. A synchronous reset also waits for OCE.
  if (WIDE) begin : wide_register
    always @(posedge clkb or posedge reset_b) begin
      if (reset_b)   out_a <= 18'd0;
      else if (OCEB) out_a <= RSTB ? 18'd0 : wide_low;
    end
  end else begin : port_a_register
    always @(posedge clka or posedge reset_a) begin
      if (reset_a)   out_a <= 18'd0;
      else if (OCEA) out_a <= RSTA ? 18'd0 : doa;
    end
  end

  always @(posedge clkb or posedge reset_b) begin
    if (reset_b)   out_b <= 18'd0;
    else if (OCEB) out_b <= RSTB ? 18'd0 : dob;
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    REGMODE_A == "OUTREG" ? out_a : WIDE ? wide_low : doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    REGMODE_B == "OUTREG" ? out_b : dob;

  wire unused = ^{CSA2, CSA1, CSA0, CSB2, CSB1, CSB0};

endmodule
