// Smoke test of the top level through its pins, for the synthesized netlist.
`timescale 1ns / 1ps

module tb_gate_smoke;

  // TIMES
  localparam real REF_HALF      = 1000.0 / 27.0 / 2.0;
  localparam real FRONT_HALF    = 1000.0 / 74.25 / 2.0 * (1.0 + 80.0e-6);
  localparam real REAR_HALF     = 1000.0 / 74.25 / 2.0 * (1.0 - 60.0e-6);
  localparam real RESET_RELEASE = 1000.0;
  localparam real IRQ_TIMEOUT   = 3.0e6;    // 3 ms, the specification's result deadline

  // SPI
  localparam real SCK_HALF = 100.0;   // 5 MHz
  localparam real CS_LEAD  = 150.0;
  localparam real CS_GAP   = 300.0;

  // REGISTERS
  localparam logic [7:0]  ID           = 8'h00;
  localparam logic [7:0]  STATUS       = 8'h01;
  localparam logic [7:0]  IRQ_STATUS   = 8'h02;
  localparam logic [7:0]  IRQ_ENABLE   = 8'h03;
  localparam logic [7:0]  FRONT_CAMERA = 8'h06;
  localparam logic [7:0]  FRONT_BLOCK  = 8'h20;
  localparam logic [7:0]  REAR_BLOCK   = 8'h40;
  localparam logic [7:0]  FRONT_RESULT = 8'h80;
  localparam logic [7:0]  REAR_RESULT  = 8'ha0;
  localparam logic [31:0] ID_VALUE     = 32'h4c44_5731;
  localparam int          BLOCK_WORDS  = 18;
  localparam int          LATENCY_MAX  = 405000;   // 3 ms of core cycles

  // CASE
  string       case_dir;
  int          frames_wanted = 2;
  logic [31:0] settings [0:BLOCK_WORDS-1];

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "tb_gate_smoke: +case=<folder> is required");
    void'($value$plusargs("frames=%d", frames_wanted));
    $readmemh({case_dir, "/settings.hex"}, settings);
  end

  // PINS
  logic        clk_ref      = 1'b0;
  logic        host_reset_n = 1'b0;
  logic        front_pclk   = 1'b0;
  logic        rear_pclk    = 1'b0;
  logic        spi_sck      = 1'b0;
  logic        spi_cs_n     = 1'b1;
  logic        spi_mosi     = 1'b0;
  logic        streaming    = 1'b0;
  wire         front_vsync;
  wire         front_hsync;
  wire         front_de;
  wire  [15:0] front_d;
  wire         rear_vsync;
  wire         rear_hsync;
  wire         rear_de;
  wire  [15:0] rear_d;
  wire         spi_miso;
  wire         irq_n;
  wire  [2:0]  led;
  wire         front_reset_n;
  wire         rear_reset_n;
  wire         disp_pclk;
  wire         disp_de;
  wire         disp_hsync;
  wire         disp_vsync;
  wire  [7:0]  disp_r;
  wire  [7:0]  disp_g;
  wire  [7:0]  disp_b;

  ldw_top dut (.*);

  // CLOCKS AND RESET
  always #(REF_HALF)   clk_ref    = ~clk_ref;
  always #(FRONT_HALF) front_pclk = ~front_pclk;
  always #(REAR_HALF)  rear_pclk  = ~rear_pclk;

  initial #(RESET_RELEASE) host_reset_n = 1'b1;

  // CAMERAS
  tb_gate_camera #(.NAME("front")) front_camera (
    .pclk (front_pclk), .streaming (streaming),
    .geometry_active (settings[0]), .geometry_total (settings[1]),
    .vsync (front_vsync), .hsync (front_hsync), .de (front_de), .data (front_d)
  );

  tb_gate_camera #(.NAME("rear")) rear_camera (
    .pclk (rear_pclk), .streaming (streaming),
    .geometry_active (settings[0]), .geometry_total (settings[1]),
    .vsync (rear_vsync), .hsync (rear_hsync), .de (rear_de), .data (rear_d)
  );

  // DISPLAY ACTIVITY
  int hsync_edges = 0;
  always @(posedge disp_hsync) hsync_edges++;

  // SPI MASTER
  // Mode 0. MOSI changes at the falling edge and MISO is sampled at the rising edge.
  logic [7:0]  tx_bytes [0:255];
  logic [7:0]  rx_bytes [0:255];
  logic [31:0] words [0:31];

  task automatic spi_burst(input int count);
    spi_mosi = tx_bytes[0][7];
    spi_cs_n = 1'b0;
    #(CS_LEAD);
    for (int i = 0; i < count; i++) begin
      for (int b = 7; b >= 0; b--) begin
        spi_mosi = tx_bytes[i][b];
        #(SCK_HALF);
        spi_sck = 1'b1;
        rx_bytes[i][b] = spi_miso;
        #(SCK_HALF);
        spi_sck = 1'b0;
      end
    end
    #(CS_LEAD);
    spi_cs_n = 1'b1;
    #(CS_GAP);
  endtask

  task automatic spi_write(input logic [7:0] address, input int count);
    tx_bytes[0] = 8'h02;
    tx_bytes[1] = address;
    for (int w = 0; w < count; w++)
      for (int k = 0; k < 4; k++) tx_bytes[2 + 4 * w + k] = words[w][31 - 8 * k -: 8];
    spi_burst(2 + 4 * count);
  endtask

  task automatic spi_read(input logic [7:0] address, input int count);
    tx_bytes[0] = 8'h03;
    tx_bytes[1] = address;
    for (int i = 2; i < 3 + 4 * count; i++) tx_bytes[i] = 8'h00;
    spi_burst(3 + 4 * count);
    check(rx_bytes[2] == 8'h00, "turnaround byte is not zero");
    for (int w = 0; w < count; w++)
      words[w] = {rx_bytes[3 + 4 * w], rx_bytes[4 + 4 * w], rx_bytes[5 + 4 * w], rx_bytes[6 + 4 * w]};
  endtask

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // RESULTS
  int front_results = 0;
  int rear_results  = 0;

  task automatic read_result(input bit rear);
    spi_read(rear ? REAR_RESULT : FRONT_RESULT, 32);
    check(words[2] >= 1 && words[2] <= LATENCY_MAX, $sformatf("%s LATENCY %0d", rear ? "rear" : "front", words[2]));
    $write("result %s", rear ? "rear" : "front");
    for (int i = 0; i < 32; i++) $write(" %08h", words[i]);
    $write("\n");
    if (rear) rear_results++;
    else      front_results++;
  endtask

  // SEQUENCE
  logic [31:0] irq_bits;
  real         waited_from;

  initial begin
    #(RESET_RELEASE + 1000.0);

    // IDENTITY AND LOCK
    spi_read(ID, 2);
    $display("ID %08h STATUS %08h at %0.1f ns", words[0], words[1], $realtime);
    check(words[0] == ID_VALUE, $sformatf("ID read %08h", words[0]));
    check(words[1] == 32'h0000_0003, $sformatf("STATUS read %08h, expected both PLLs locked and nothing else", words[1]));

    // SETTINGS
    for (int i = 0; i < BLOCK_WORDS; i++) words[i] = settings[i];
    spi_write(FRONT_BLOCK, BLOCK_WORDS);
    spi_write(REAR_BLOCK, BLOCK_WORDS);
    spi_read(FRONT_BLOCK, BLOCK_WORDS);
    for (int i = 0; i < BLOCK_WORDS; i++)
      check(words[i] == settings[i], $sformatf("front settings word %0d read %08h, written %08h", i, words[i], settings[i]));

    words[0] = 32'h0000_0003;   // IRQ_ENABLE, both results published
    words[1] = 32'h0000_0300;   // CONTROL, camera reset pins released
    words[2] = 32'h0000_0003;   // COMMIT front and rear
    spi_write(IRQ_ENABLE, 3);
    spi_read(STATUS, 1);
    check(words[0] == 32'h0000_0003, $sformatf("STATUS after the commits %08h, expected both carried out", words[0]));

    // FRAMES
    streaming = 1'b1;
    $display("cameras streaming from %0.1f ns", $realtime);
    while (front_results < frames_wanted || rear_results < frames_wanted) begin
      waited_from = $realtime;
      while (irq_n !== 1'b0 && $realtime - waited_from < IRQ_TIMEOUT) #(100.0);
      if (irq_n !== 1'b0) begin
        check(1'b0, $sformatf("no interrupt within %0.1f ms, %0d front and %0d rear results",
                              IRQ_TIMEOUT * 1.0e-6, front_results, rear_results));
        break;
      end
      spi_read(IRQ_STATUS, 1);
      irq_bits = words[0];
      check(irq_bits[1:0] != 2'b00 && irq_bits[31:2] == '0, $sformatf("IRQ_STATUS %08h", irq_bits));
      words[0] = irq_bits;
      spi_write(IRQ_STATUS, 1);
      if (irq_bits[0]) read_result(1'b0);
      if (irq_bits[1]) read_result(1'b1);
    end

    // STATUS AT THE END
    spi_read(STATUS, 1);
    check(words[0] == 32'h0000_0033, $sformatf("STATUS at the end %08h, expected both results valid", words[0]));
    spi_read(FRONT_CAMERA, 2);
    $display("FRONT_CAMERA %08h REAR_CAMERA %08h", words[0], words[1]);
    check(words[0][15:0] >= 16'(frames_wanted) && words[1][15:0] >= 16'(frames_wanted), "camera frame count too low");
    check(words[0][31:16] == '0 && words[1][31:16] == '0, "camera lost, sync error or marker loss reported");
    check(hsync_edges > 0, "no display line");
    check(led == 3'b111, $sformatf("LED %b", led));

    $display("%0d front and %0d rear results, %0d display lines, end at %0.1f ns",
             front_results, rear_results, hsync_edges, $realtime);
    if (errors == 0) $display("PASS tb_gate_smoke");
    else             $display("FAIL tb_gate_smoke: %0d errors", errors);
    $finish;
  end

endmodule

// Camera streaming one image in every frame once started, with syncs as in the camera smoke test.
module tb_gate_camera #(
  parameter string NAME = "front"
) (
  input  logic        pclk,
  input  logic        streaming,
  input  logic [31:0] geometry_active,
  input  logic [31:0] geometry_total,
  output logic        vsync,
  output logic        hsync,
  output logic        de,
  output logic [15:0] data
);

  localparam int FIRST_ACTIVE_LINE = 4;
  localparam int SYNC_WIDTH        = 6;

  logic [15:0] image [0:65535];
  string       case_dir;

  initial begin
    {vsync, hsync, de, data} = {3'b000, 16'h1080};
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "tb_gate_camera: +case=<folder> is required");
    wait (streaming);
    $readmemh({case_dir, "/", NAME, ".hex"}, image);
    forever drive_frame();
  end

  task automatic drive_frame;
    int width       = int'(geometry_active[10:0]);
    int height      = int'(geometry_active[26:16]);
    int line_length = int'(geometry_total[11:0]);
    int frame_lines = int'(geometry_total[27:16]);
    int sync_column = width + (line_length - width) / 4;
    for (int line = 0; line < frame_lines; line++) begin
      for (int column = 0; column < line_length; column++) begin
        int row;
        bit active;
        @(posedge pclk);
        row    = line - FIRST_ACTIVE_LINE;
        active = row >= 0 && row < height && column < width;
        de    <= active;
        data  <= active ? image[row * width + column] : 16'h1080;
        hsync <= column >= sync_column && column < sync_column + SYNC_WIDTH;
        vsync <= (line == 0 && column >= sync_column) || line == 1 || (line == 2 && column < sync_column);
      end
    end
  endtask

endmodule
