// Four-state run of the top level from power-up, with the pins as a board drives them.
`timescale 1ns / 1ps

package tb_four_state_raster;
  localparam int WIDTH             = 32;
  localparam int HEIGHT            = 16;
  localparam int LINE_LENGTH       = 64;
  localparam int FRAME_LINES       = 24;
  localparam int FIRST_ACTIVE_LINE = 4;
  localparam int SYNC_COLUMN       = 40;
  localparam int SYNC_WIDTH        = 6;
endpackage

module tb_four_state;

  import tb_four_state_raster::*;

  // TIMES
  localparam real REF_HALF      = 1000.0 / 27.0 / 2.0;
  localparam real FRONT_HALF    = 1000.0 / 74.25 / 2.0 * (1.0 + 80.0e-6);
  localparam real REAR_HALF     = 1000.0 / 74.25 / 2.0 * (1.0 - 60.0e-6);
  localparam real RESET_RELEASE = 1000.0;
  localparam real RUN_LIMIT     = 400000.0;

  // Every control output must be known from the release of RESET_N on.
  localparam real CHECK_FROM = RESET_RELEASE;

  // SPI
  localparam real SCK_HALF = 100.0;   // 5 MHz
  localparam real CS_LEAD  = 150.0;
  localparam real CS_GAP   = 300.0;

  // REGISTERS
  localparam logic [7:0] ID           = 8'h00;
  localparam logic [7:0] STATUS       = 8'h01;
  localparam logic [7:0] IRQ_STATUS   = 8'h02;
  localparam logic [7:0] IRQ_ENABLE   = 8'h03;
  localparam logic [7:0] FRONT_CAMERA = 8'h06;
  localparam logic [7:0] IO_EDGES     = 8'h0c;
  localparam logic [7:0] FRONT_BLOCK  = 8'h20;
  localparam logic [7:0] REAR_BLOCK   = 8'h40;
  localparam logic [31:0] ID_VALUE    = 32'h4c44_5731;

  // PINS
  logic        clk_ref      = 1'b0;
  logic        host_reset_n = 1'bx;
  logic        front_pclk   = 1'bx;
  logic        rear_pclk    = 1'bx;
  wire         front_vsync;
  wire         front_hsync;
  wire         front_de;
  wire  [15:0] front_d;
  wire         rear_vsync;
  wire         rear_hsync;
  wire         rear_de;
  wire  [15:0] rear_d;
  logic        spi_sck      = 1'b0;
  logic        spi_cs_n     = 1'b1;
  logic        spi_mosi     = 1'bx;   // undriven while the master is idle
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

  // CLOCKS
  // The camera clocks start after the release by default, as they do when a
  // sensor leaves its own reset only once the camera reset pins are released.
  // +front_start=<ns> and +rear_start=<ns> move them. The rear clock starts
  // more than 64 host cycles after the release, so the rear camera is flagged
  // lost before its first edge.
  int  front_start_ns = 1500;
  int  rear_start_ns  = 6000;
  int  io_edges       = -1;   // +io_edges=<value> writes IO_EDGES before the camera clocks start
  bit  front_lost_expected;
  bit  rear_lost_expected;
  bit  display_inverted;

  initial begin
    void'($value$plusargs("front_start=%d", front_start_ns));
    void'($value$plusargs("rear_start=%d", rear_start_ns));
    void'($value$plusargs("io_edges=%d", io_edges));
    front_lost_expected = front_start_ns > RESET_RELEASE + 3000.0;
    rear_lost_expected  = rear_start_ns > RESET_RELEASE + 3000.0;
    display_inverted    = io_edges > 0 && io_edges[2];
  end

  always #(REF_HALF) clk_ref = ~clk_ref;

  initial begin
    #0 #(front_start_ns * 1.0) front_pclk = 1'b0;   // #0 lets the plusargs be read first
    forever #(FRONT_HALF) front_pclk = ~front_pclk;
  end

  initial begin
    #0 #(rear_start_ns * 1.0) rear_pclk = 1'b0;
    forever #(REAR_HALF) rear_pclk = ~rear_pclk;
  end

  // RESET_N is undriven for the first nanosecond and then low. A level that is
  // already low at time zero gives the asynchronous set of the reset
  // synchronisers no edge, and a camera domain whose clock starts after the
  // release would then never be reset in simulation. The device is not
  // affected, because its set input is a level.
  initial begin
    #1.0 host_reset_n = 1'b0;
    #(RESET_RELEASE - 1.0) host_reset_n = 1'b1;
  end

  // CAMERAS
  tb_four_state_camera #(.IDLE_LINES(3)) front_camera (
    .pclk (front_pclk), .vsync (front_vsync), .hsync (front_hsync), .de (front_de), .data (front_d)
  );

  tb_four_state_camera #(.IDLE_LINES(5)) rear_camera (
    .pclk (rear_pclk), .vsync (rear_vsync), .hsync (rear_hsync), .de (rear_de), .data (rear_d)
  );

  // UNKNOWN CONTROL OUTPUTS
  // Icarus 13 misreports $isunknown on wide vectors, so each group is reduced
  // to one bit. An X or a Z in any bit makes the reduction X.
  int   errors        = 0;
  int   unknown_count = 0;
  bit   checking      = 1'b0;
  real  known_from [0:8];
  logic [8:0] controls;

  assign controls = {front_reset_n, rear_reset_n, disp_de, disp_hsync, disp_vsync, disp_pclk, spi_miso, irq_n, ^led};

  function automatic string control_name(input int index);
    case (index)
      0:       return "led";
      1:       return "irq_n";
      2:       return "spi_miso";
      3:       return "disp_pclk";
      4:       return "disp_vsync";
      5:       return "disp_hsync";
      6:       return "disp_de";
      7:       return "rear_reset_n";
      default: return "front_reset_n";
    endcase
  endfunction

  initial for (int i = 0; i < 9; i++) known_from[i] = -1.0;

  always @(controls or checking) begin
    for (int i = 0; i < 9; i++) begin
      if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
        known_from[i] = -1.0;
        if (checking) begin
          unknown_count++;
          if (unknown_count <= 20)
            $display("ERROR at %0.1f ns: %s is %b", $realtime, control_name(i), controls[i]);
        end
      end else if (known_from[i] < 0.0) begin
        known_from[i] = $realtime;
      end
    end
  end

  // Pixel data must be known while DE is high, at the edge that IO_EDGES bit 2 selects.
  int pixel_unknown = 0;

  always @(disp_pclk) begin
    if (checking && disp_pclk === !display_inverted && disp_de === 1'b1 && (^{disp_r, disp_g, disp_b}) !== 1'b0 && (^{disp_r, disp_g, disp_b}) !== 1'b1) begin
      pixel_unknown++;
      if (pixel_unknown <= 5) $display("ERROR at %0.1f ns: pixel %h %h %h with DE high", $realtime, disp_r, disp_g, disp_b);
    end
  end

  initial #(CHECK_FROM) checking = 1'b1;

  // ACTIVITY
  int hsync_edges = 0;
  always @(posedge disp_hsync) hsync_edges++;

  // SPI MASTER
  // Mode 0. MOSI changes at the falling edge and is sampled at the rising edge.
  logic [7:0]  tx_bytes [0:255];
  logic [7:0]  rx_bytes [0:255];
  logic [31:0] read_words [0:31];
  int          miso_unknown = 0;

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
        if (spi_miso !== 1'b0 && spi_miso !== 1'b1) miso_unknown++;
        #(SCK_HALF);
        spi_sck = 1'b0;
      end
    end
    #(CS_LEAD);
    spi_cs_n = 1'b1;
    spi_mosi = 1'bx;
    #(CS_GAP);
  endtask

  logic [31:0] words [0:31];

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
    for (int w = 0; w < count; w++)
      read_words[w] = {rx_bytes[3 + 4 * w], rx_bytes[4 + 4 * w], rx_bytes[5 + 4 * w], rx_bytes[6 + 4 * w]};
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // DOMAIN RESETS
  // Read from the clock and reset unit, which every top level keeps.
  function automatic bit all_domains_running();
    return dut.u_clocks.rst_host === 1'b0 && dut.u_clocks.rst_core === 1'b0 && dut.u_clocks.rst_pix === 1'b0
        && dut.u_clocks.rst_front === 1'b0 && dut.u_clocks.rst_rear === 1'b0;
  endfunction

  real domains_running_at = -1.0;

  always @(posedge clk_ref) if (domains_running_at < 0.0 && all_domains_running()) domains_running_at = $realtime;

  // SEQUENCE
  logic [31:0] status_value;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_four_state.vcd");
      $dumpvars(0, tb_four_state);
    end

    // IO_EDGES while the camera clocks have not started
    if (io_edges >= 0) begin
      wait (dut.u_clocks.rst_host === 1'b0);
      #(200.0);
      words[0] = 32'(io_edges);
      spi_write(IO_EDGES, 1);
      spi_read(IO_EDGES, 1);
      check(read_words[0] === 32'(io_edges), $sformatf("IO_EDGES read %h, written %0d", read_words[0], io_edges));
      check(front_pclk === 1'bx && rear_pclk === 1'bx, "a camera clock started before IO_EDGES was written");
      $display("IO_EDGES %h written by %0.1f ns", read_words[0], $realtime);
    end

    // First burst once both PLLs have locked and every domain has left reset
    wait (domains_running_at >= 0.0);
    #(500.0);
    spi_read(ID, 2);
    check(read_words[0] === ID_VALUE, $sformatf("ID read %h", read_words[0]));
    check(read_words[1][1:0] === 2'b11, $sformatf("STATUS read %h, PLLs not locked", read_words[1]));
    $display("ID %h STATUS %h, first burst at %0.1f ns", read_words[0], read_words[1], $realtime);

    // Short raster on both cameras, every interrupt enabled
    words[0] = {5'd0, 11'(HEIGHT), 5'd0, 11'(WIDTH)};
    words[1] = {4'd0, 12'(FRAME_LINES), 4'd0, 12'(LINE_LENGTH)};
    spi_write(FRONT_BLOCK, 2);
    spi_write(REAR_BLOCK, 2);
    words[0] = 32'h0000_000f;   // IRQ_ENABLE
    words[1] = 32'h0000_0300;   // CONTROL, camera reset pins released
    words[2] = 32'h0000_0003;   // COMMIT front and rear
    spi_write(IRQ_ENABLE, 3);

    // Two good frames on each camera after the commit
    #(3.0 * FRAME_LINES * LINE_LENGTH * 2.0 * FRONT_HALF);
    spi_read(STATUS, 2);
    status_value = read_words[0];
    $display("STATUS %h IRQ_STATUS %h irq_n %b", read_words[0], read_words[1], irq_n);
    check(read_words[1][3] === rear_lost_expected, $sformatf("IRQ_STATUS rear loss bit %b, expected %b",
                                                           read_words[1][3], rear_lost_expected));
    check(read_words[1][2] === front_lost_expected, $sformatf("IRQ_STATUS front loss bit %b, expected %b",
                                                            read_words[1][2], front_lost_expected));
    check(irq_n === ~|read_words[1][3:0], $sformatf("irq_n %b with IRQ_STATUS %h", irq_n, read_words[1]));
    spi_read(FRONT_CAMERA, 2);
    $display("FRONT_CAMERA %h REAR_CAMERA %h", read_words[0], read_words[1]);
    check(read_words[0][15:0] > 0 && read_words[1][15:0] > 0, "a camera counted no frame");
    check(read_words[0][16] === 1'b0 && read_words[1][16] === 1'b0, "a camera is still flagged lost");

    // The read cleared the sync errors of the frames before the commit, so two more frames
    // at the committed raster must give none
    #(2.0 * FRAME_LINES * LINE_LENGTH * 2.0 * FRONT_HALF);
    spi_read(FRONT_CAMERA, 2);
    $display("FRONT_CAMERA %h REAR_CAMERA %h two frames later", read_words[0], read_words[1]);
    check(read_words[0][17] === 1'b0 && read_words[1][17] === 1'b0, "a sync error in the frames after the commit");

    // Clear every interrupt and see IRQ_N released
    words[0] = 32'h0000_000f;
    spi_write(IRQ_STATUS, 1);
    spi_read(IRQ_STATUS, 1);
    check(read_words[0] === 32'h0, $sformatf("IRQ_STATUS after clear %h", read_words[0]));
    check(irq_n === 1'b1, "irq_n still asserted after the clear");

    // RESULTS
    check(all_domains_running(), "a domain is in reset at the end");
    check(hsync_edges > 0, "no display line started");
    check(miso_unknown == 0, $sformatf("MISO unknown at %0d sampling edges", miso_unknown));
    check(unknown_count == 0, $sformatf("%0d unknown control output events", unknown_count));
    check(pixel_unknown == 0, $sformatf("%0d unknown pixels with DE high", pixel_unknown));
    for (int i = 8; i >= 0; i--)
      $display("%-14s known since %0.1f ns", control_name(i), known_from[i]);
    $display("camera clocks from %0d ns and %0d ns, every domain out of reset at %0.1f ns, IO_EDGES %0d",
             front_start_ns, rear_start_ns, domains_running_at, io_edges < 0 ? 0 : io_edges);
    $display("control outputs checked from %0.1f ns to %0.1f ns", CHECK_FROM, $realtime);
    if (errors == 0) $display("PASS tb_four_state");
    else             $display("FAIL tb_four_state: %0d errors", errors);
    $finish;
  end

  initial begin
    #(RUN_LIMIT);
    $display("FAIL tb_four_state: time-out at %0.1f ns", $realtime);
    $finish;
  end

endmodule

// Short raster camera, idle until its pixel clock starts.
module tb_four_state_camera #(
  parameter int IDLE_LINES = 3
) (
  input  logic        pclk,
  output logic        vsync,
  output logic        hsync,
  output logic        de,
  output logic [15:0] data
);

  import tb_four_state_raster::*;

  initial begin
    {vsync, hsync, de, data} = 'x;
    @(posedge pclk);
    {vsync, hsync, de, data} = {3'b000, 16'h1080};
    repeat (IDLE_LINES * LINE_LENGTH) @(posedge pclk);
    forever begin
      for (int line = 0; line < FRAME_LINES; line++) begin
        for (int column = 0; column < LINE_LENGTH; column++) begin
          int row;
          bit active;
          @(posedge pclk);
          row    = line - FIRST_ACTIVE_LINE;
          active = row >= 0 && row < HEIGHT && column < WIDTH;

          // A vertical bright stripe gives marking candidates on every active line
          de    <= active;
          data  <= active && column >= 12 && column < 16 ? 16'he680 : 16'h2880;
          hsync <= column >= SYNC_COLUMN && column < SYNC_COLUMN + SYNC_WIDTH;
          vsync <= (line == 0 && column >= SYNC_COLUMN) || line == 1 || (line == 2 && column < SYNC_COLUMN);
        end
      end
    end
  end

endmodule
