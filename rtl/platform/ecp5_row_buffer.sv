// Row buffer of 2048 x 8 with a read-before-write port and a second read port in one DP16KD.
module ecp5_row_buffer (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [10:0] address,        // port A, read and written in the same cycle
  input  logic [7:0]  write_data,
  output logic [7:0]  read_data,      // old word at address, one cycle later

  input  logic [10:0] other_address,  // port B, read only
  output logic [7:0]  other_data
);

`ifdef SYNTHESIS

  // Yosys keeps the read-before-write port only for a memory with no other
  // read port, and otherwise builds a second block, so the block is
  // instantiated. Port B reading the word that port A writes in the same
  // cycle returns an undefined word, which the user must not rely on.
  logic [7:0] read_word;
  logic [7:0] other_word;

  DP16KD #(
    .DATA_WIDTH_A ("9"),
    .DATA_WIDTH_B ("9"),
    .REGMODE_A    ("NOREG"),
    .REGMODE_B    ("NOREG"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .WRITEMODE_A  ("READBEFOREWRITE"),
    .WRITEMODE_B  ("NORMAL"),
    .GSR          ("DISABLED"),
    .RESETMODE    ("SYNC")
  ) buffer (
    .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]),
    .DIA4(write_data[4]), .DIA5(write_data[5]), .DIA6(write_data[6]), .DIA7(write_data[7]),
    .DIA8(1'b0), .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0), .DIA13(1'b0),
    .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
    .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0), .ADA3(address[0]), .ADA4(address[1]),
    .ADA5(address[2]), .ADA6(address[3]), .ADA7(address[4]), .ADA8(address[5]),
    .ADA9(address[6]), .ADA10(address[7]), .ADA11(address[8]), .ADA12(address[9]),
    .ADA13(address[10]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(write_enable),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0), .RSTA(1'b0),
    .DOA0(read_word[0]), .DOA1(read_word[1]), .DOA2(read_word[2]), .DOA3(read_word[3]),
    .DOA4(read_word[4]), .DOA5(read_word[5]), .DOA6(read_word[6]), .DOA7(read_word[7]),
    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
    .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
    .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(other_address[0]), .ADB4(other_address[1]),
    .ADB5(other_address[2]), .ADB6(other_address[3]), .ADB7(other_address[4]),
    .ADB8(other_address[5]), .ADB9(other_address[6]), .ADB10(other_address[7]),
    .ADB11(other_address[8]), .ADB12(other_address[9]), .ADB13(other_address[10]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0), .RSTB(1'b0),
    .DOB0(other_word[0]), .DOB1(other_word[1]), .DOB2(other_word[2]), .DOB3(other_word[3]),
    .DOB4(other_word[4]), .DOB5(other_word[5]), .DOB6(other_word[6]), .DOB7(other_word[7])
  );

  assign read_data  = read_word;
  assign other_data = other_word;

`else

  logic [7:0] words [0:2047];

  always_ff @(posedge clk) begin
    if (write_enable) words[address] <= write_data;
    read_data <= words[address];
  end

  always_ff @(posedge clk) other_data <= words[other_address];

`endif

endmodule
