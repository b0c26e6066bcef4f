`timescale 1ns / 1ps

module tb_host_smoke;

  // CLOCKS
  localparam real HOST_HALF   = 1000.0 / 27.0 / 2.0;
  localparam real CORE_HALF   = 1000.0 / 135.0 / 2.0;
  localparam real PIXEL_HALF  = 1000.0 / 74.25 / 2.0;
  localparam real SCK_HALF    = 100.0;   // 5 MHz
  localparam real SCK_DELAY   = 1.0;     // board, master to FPGA
  localparam real MISO_DELAY  = 7.0;     // I/O register clock-to-pad 6 ns and board 1 ns, assumed
  localparam real MASTER_SETUP = 10.0;

  logic clk_host = 1'b0;
  logic clk_core = 1'b0;
  logic pclk     = 1'b0;

  always #(HOST_HALF)  clk_host = ~clk_host;
  always #(CORE_HALF)  clk_core = ~clk_core;
  always #(PIXEL_HALF) pclk     = ~pclk;

  logic rst_host = 1'b1;
  logic rst_core = 1'b1;

  // DEVICE UNDER TEST
  logic        sck_master  = 1'b0;
  logic        cs_n_master = 1'b1;
  logic        mosi_master = 1'b0;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         miso_master;
  logic        irq_n;
  logic [2:0]  led;

  assign #(SCK_DELAY)  spi_sck     = sck_master;
  assign #(SCK_DELAY)  spi_cs_n    = cs_n_master;
  assign #(SCK_DELAY)  spi_mosi    = mosi_master;
  logic miso_pad = 1'b0;

  // The top level launches MISO from an I/O output register.
  always @(posedge clk_host) miso_pad <= spi_miso;

  assign #(MISO_DELAY) miso_master = miso_pad;

  logic soft_rst_front, soft_rst_rear, soft_rst_core, soft_rst_disp;
  logic front_cam_reset_n, rear_cam_reset_n;

  logic [98:0]  front_set0_capture, front_set1_capture, rear_set0_capture, rear_set1_capture;
  logic         front_set_tag, rear_set_tag, front_lost_flag, rear_lost_flag;

  // Capture fields of the set that the tag names, the newest commit
  logic [98:0]  front_current, rear_current;
  logic [10:0]  front_set_active_width, front_set_active_height, rear_set_active_width, rear_set_active_height;
  logic [11:0]  front_set_line_length, front_set_frame_lines, front_set_mag_min;
  logic [11:0]  rear_set_line_length, rear_set_frame_lines, rear_set_mag_min;
  logic [7:0]   front_set_luma_min, rear_set_luma_min;
  logic [15:0]  front_set_stripe_base, front_set_stripe_slope, rear_set_stripe_base, rear_set_stripe_slope;
  logic         front_set_stripe_all, rear_set_stripe_all;

  assign front_current = front_set_tag ? front_set1_capture : front_set0_capture;
  assign rear_current  = rear_set_tag ? rear_set1_capture : rear_set0_capture;
  assign {front_set_stripe_slope, front_set_stripe_base, front_set_stripe_all, front_set_luma_min, front_set_mag_min,
          front_set_frame_lines, front_set_line_length, front_set_active_height, front_set_active_width} = front_current;
  assign {rear_set_stripe_slope, rear_set_stripe_base, rear_set_stripe_all, rear_set_luma_min, rear_set_mag_min,
          rear_set_frame_lines, rear_set_line_length, rear_set_active_height, rear_set_active_width} = rear_current;

  logic         front_clock_toggle = 1'b0, front_sof_toggle = 1'b0, front_sync_error_toggle = 1'b0;
  logic         front_marker_lost_toggle = 1'b0;
  logic [15:0]  front_count_gray = '0;
  logic         rear_clock_toggle = 1'b0, rear_sof_toggle = 1'b0, rear_sync_error_toggle = 1'b0;
  logic         rear_marker_lost_toggle = 1'b0;
  logic [15:0]  rear_count_gray = '0;

  logic [161:0] front_set0_homography, front_set1_homography, rear_set0_homography, rear_set1_homography;
  logic [4:0]   front_set0_e1, front_set0_e2, front_set1_e1, front_set1_e2;
  logic [4:0]   rear_set0_e1, rear_set0_e2, rear_set1_e1, rear_set1_e2;
  logic [15:0]  front_set0_zmin, front_set0_zmax, front_set1_zmin, front_set1_zmax;
  logic [15:0]  rear_set0_zmin, rear_set0_zmax, rear_set1_zmin, rear_set1_zmax;
  logic [17:0]  front_set0_peak_threshold, front_set1_peak_threshold, rear_set0_peak_threshold, rear_set1_peak_threshold;
  logic [15:0]  front_set0_band_half, front_set0_match_dist, front_set1_band_half, front_set1_match_dist;
  logic [15:0]  rear_set0_band_half, rear_set0_match_dist, rear_set1_band_half, rear_set1_match_dist;
  logic [3:0]   front_set0_fit_passes, front_set0_weight_shift, front_set0_cell_shift;
  logic [3:0]   front_set1_fit_passes, front_set1_weight_shift, front_set1_cell_shift;
  logic [3:0]   rear_set0_fit_passes, rear_set0_weight_shift, rear_set0_cell_shift;
  logic [3:0]   rear_set1_fit_passes, rear_set1_weight_shift, rear_set1_cell_shift;
  logic [11:0]  front_set0_fit_min_points, front_set1_fit_min_points, rear_set0_fit_min_points, rear_set1_fit_min_points;

  logic         front_res_ready, rear_res_ready;
  logic         front_res_we = 1'b0, front_res_publish = 1'b0, front_res_tag = 1'b0, front_res_lost = 1'b0;
  logic [4:0]   front_res_addr = '0;
  logic [31:0]  front_res_wdata = '0;
  logic         rear_res_we = 1'b0, rear_res_publish = 1'b0, rear_res_tag = 1'b0, rear_res_lost = 1'b0;
  logic [4:0]   rear_res_addr = '0;
  logic [31:0]  rear_res_wdata = '0;
  logic         disp_draw_lanes, disp_draw_status, disp_tag;
  logic [10:0]  disp_active_width, disp_active_height;
  logic [11:0]  disp_line_length, disp_frame_lines;
  logic [19:0]  disp_delay;
  logic         front_capture_falling, rear_capture_falling, disp_pclk_inverted;

  logic         core_domain_reset;
  logic         display_domain_reset;

  host_unit dut (.*,
    .rst_core                    (rst_core | core_domain_reset),
    .pll_core_locked             (1'b1),
    .pll_pix_locked              (1'b1),
    .front_mon_clock_toggle      (front_clock_toggle),
    .front_mon_sof_toggle        (front_sof_toggle),
    .front_mon_frame_count_gray  (front_count_gray),
    .front_mon_sync_error_toggle (front_sync_error_toggle),
    .front_mon_marker_lost_toggle (front_marker_lost_toggle),
    .rear_mon_clock_toggle       (rear_clock_toggle),
    .rear_mon_sof_toggle         (rear_sof_toggle),
    .rear_mon_frame_count_gray   (rear_count_gray),
    .rear_mon_sync_error_toggle  (rear_sync_error_toggle),
    .rear_mon_marker_lost_toggle  (rear_marker_lost_toggle)
  );

  // DOMAIN RESETS
  // The soft resets are released through the synchronisers of the clock and reset unit.
  reset_sync u_core_domain    (.clk(clk_core), .reset_in(soft_rst_core), .reset_out(core_domain_reset));
  reset_sync u_display_domain (.clk(pclk),     .reset_in(soft_rst_disp), .reset_out(display_domain_reset));

  // CHECKS
  int  errors = 0;
  real setup_min = 1.0e9;
  real hold_min  = 1.0e9;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ns: %s", $realtime, message);
    end
  endtask

  // DISPLAY SETTINGS TIMING
  // The display values must change exactly one host cycle before disp_tag
  // toggles and then hold for the 8 cycles of the commit hold-off.
  logic [67:0] display_values;
  logic [67:0] display_values_last;
  logic        disp_tag_last;
  int          host_cycle     = 0;
  int          display_change = -100;
  int          tag_toggle     = -100;
  int          tag_toggles    = 0;

  assign display_values = {disp_draw_lanes, disp_draw_status, disp_active_width, disp_active_height,
                           disp_line_length, disp_frame_lines, disp_delay};

  always @(posedge clk_host) begin
    host_cycle++;
    if (!rst_host && display_values !== display_values_last) begin
      check(host_cycle - tag_toggle > 8, $sformatf("display values changed %0d cycles after the tag",
                                                   host_cycle - tag_toggle));
      display_change = host_cycle;
    end
    if (!rst_host && disp_tag !== disp_tag_last) begin
      check(display_change == host_cycle - 1, $sformatf("display values changed %0d cycles before the tag",
                                                        host_cycle - display_change));
      tag_toggle = host_cycle;
      tag_toggles++;
    end
    display_values_last <= display_values;
    disp_tag_last       <= disp_tag;
  end

  // SOFT RESET TIMING
  // Host edges are counted from the last SCK rising edge and from CS_N rising at
  // the pins. A bit must be set at the fourth edge after that SCK edge and cleared
  // at the sixth after CS_N rises, and the first host cycle after a domain release
  // must begin at the seventh, which is more than 200 ns after CS_N rises.
  int         edges_after_sck = 0;
  int         edges_after_cs  = 0;
  real        cs_rise_time    = 0.0;
  real        host_edge_time  = 0.0;
  real        first_cycle_min = 1.0e9;
  int         soft_entries    = 0;
  int         soft_releases   = 0;
  int         domain_releases = 0;
  logic [3:0] soft_bits;
  logic [3:0] soft_bits_seen  = '0;

  assign soft_bits = {soft_rst_disp, soft_rst_core, soft_rst_rear, soft_rst_front};

  always @(posedge spi_sck) edges_after_sck = 0;

  always @(posedge spi_cs_n) begin
    edges_after_cs = 0;
    cs_rise_time   = $realtime;
  end

  always @(posedge clk_host) begin
    edges_after_sck++;
    edges_after_cs++;
    host_edge_time = $realtime;
  end

  always @(soft_bits) begin
    for (int i = 0; i < 4; i++) begin
      if (soft_bits[i] === 1'b1 && !soft_bits_seen[i]) begin
        soft_entries++;
        check(edges_after_sck == 4, $sformatf("soft reset bit %0d set at host edge %0d after the last SCK rise",
                                              i, edges_after_sck));
      end
      if (soft_bits[i] === 1'b0 && soft_bits_seen[i]) begin
        soft_releases++;
        check(edges_after_cs == 6, $sformatf("soft reset bit %0d cleared at host edge %0d after CS_N rose",
                                             i, edges_after_cs));
      end
    end
    soft_bits_seen = $isunknown(soft_bits) ? 4'b0000 : soft_bits;
  end

  task automatic first_host_cycle(input string domain);
    real release_time;
    real start;
    release_time = $realtime;
    if (host_edge_time != release_time) @(posedge clk_host);
    start = $realtime;
    domain_releases++;
    if (start - cs_rise_time < first_cycle_min) first_cycle_min = start - cs_rise_time;
    check(start - cs_rise_time > 6.0 * 2.0 * HOST_HALF && start - cs_rise_time <= 7.0 * 2.0 * HOST_HALF,
          $sformatf("first host cycle after the %s release begins %0.1f ns after CS_N rose", domain, start - cs_rise_time));
  endtask

  // Bursts whose CS_N falls while a release is still being counted
  int early_bursts = 0;

  always @(negedge spi_cs_n) if (dut.u_registers.release_pending != '0) early_bursts++;

  always @(negedge core_domain_reset)    if (!rst_host) first_host_cycle("core");
  always @(negedge display_domain_reset) if (!rst_host) first_host_cycle("display");

  // CAMERA MODELS
  // Short frames of 100 clocks by 40 lines keep the frame timer within reach.
  localparam int LINE_LENGTH = 100;
  localparam int FRAME_LINES = 40;

  bit front_clock_running = 1'b1;
  bit front_frames_running = 1'b1;
  int front_pixel = 0;
  int front_frame = 0;

  always @(posedge pclk) begin
    if (front_clock_running) begin
      front_pixel++;
      if (front_pixel % 16 == 0) front_clock_toggle <= ~front_clock_toggle;
      if (front_frames_running && front_pixel % (LINE_LENGTH * FRAME_LINES) == 0) begin
        front_frame++;
        front_count_gray <= 16'(front_frame ^ (front_frame >> 1));
        front_sof_toggle <= ~front_sof_toggle;
      end
    end
  end

  int rear_pixel = 0;

  always @(negedge pclk) begin
    rear_pixel++;
    if (rear_pixel % 16 == 0) rear_clock_toggle <= ~rear_clock_toggle;
    if (rear_pixel % (1650 * 750) == 0) rear_sof_toggle <= ~rear_sof_toggle;
  end

  // SPI MASTER
  // Mode 0. MOSI changes at the falling edge and MISO is sampled at the rising edge.
  logic [7:0] tx_bytes [0:255];
  logic [7:0] rx_bytes [0:255];
  real        miso_change = 0.0;
  real        last_rise   = 0.0;
  bit         in_burst    = 1'b0;

  always @(miso_master) begin
    if (in_burst && $realtime - last_rise < hold_min) hold_min = $realtime - last_rise;
    miso_change = $realtime;
  end

  task automatic spi_burst(input int count);
    cs_n_master = 1'b0;
    in_burst    = 1'b1;
    for (int i = 0; i < count; i++) begin
      for (int b = 7; b >= 0; b--) begin
        mosi_master = tx_bytes[i][b];
        #(SCK_HALF);
        sck_master = 1'b1;
        last_rise  = $realtime;
        if (i >= 3 && $realtime - miso_change < setup_min) setup_min = $realtime - miso_change;
        rx_bytes[i][b] = miso_master;
        #(SCK_HALF);
        sck_master = 1'b0;
      end
    end
    #(SCK_HALF);
    in_burst    = 1'b0;
    cs_n_master = 1'b1;
    #(2 * SCK_HALF);
  endtask

  logic [31:0] write_words [0:31];

  task automatic spi_write(input logic [7:0] address, input int words);
    tx_bytes[0] = 8'h02;
    tx_bytes[1] = address;
    for (int w = 0; w < words; w++)
      for (int k = 0; k < 4; k++) tx_bytes[2 + 4 * w + k] = write_words[w][31 - 8 * k -: 8];
    spi_burst(2 + 4 * words);
  endtask

  logic [31:0] read_words [0:31];

  task automatic spi_read(input logic [7:0] address, input int words);
    tx_bytes[0] = 8'h03;
    tx_bytes[1] = address;
    for (int i = 2; i < 3 + 4 * words; i++) tx_bytes[i] = 8'h00;
    spi_burst(3 + 4 * words);
    check(rx_bytes[2] == 8'h00, "turnaround byte is not zero");
    for (int w = 0; w < words; w++)
      read_words[w] = {rx_bytes[3 + 4 * w], rx_bytes[4 + 4 * w], rx_bytes[5 + 4 * w], rx_bytes[6 + 4 * w]};
  endtask

  task automatic write_word(input logic [7:0] address, input logic [31:0] value);
    write_words[0] = value;
    spi_write(address, 1);
  endtask

  task automatic read_word(input logic [7:0] address, output logic [31:0] value);
    spi_read(address, 1);
    value = read_words[0];
  endtask

  // FAKE CORE
  task automatic core_publish(input bit rear, input logic [31:0] base, input bit tag, input bit lost);
    @(posedge clk_core);
    while (!(rear ? rear_res_ready : front_res_ready)) @(posedge clk_core);
    for (int i = 0; i < 32; i++) begin
      #0.5;
      if (rear) begin rear_res_we = 1'b1; rear_res_addr = 5'(i); rear_res_wdata = base + 32'(i); end
      else      begin front_res_we = 1'b1; front_res_addr = 5'(i); front_res_wdata = base + 32'(i); end
      @(posedge clk_core);
    end
    #0.5;
    front_res_we = 1'b0;
    rear_res_we  = 1'b0;
    if (rear) begin rear_res_publish = 1'b1; rear_res_tag = tag; rear_res_lost = lost; end
    else      begin front_res_publish = 1'b1; front_res_tag = tag; front_res_lost = lost; end
    @(posedge clk_core);
    #0.5;
    front_res_publish = 1'b0;
    rear_res_publish  = 1'b0;
  endtask

  task automatic check_result(input logic [7:0] address, input logic [31:0] base, input string what);
    spi_read(address, 32);
    for (int i = 0; i < 32; i++)
      check(read_words[i] == base + 32'(i), $sformatf("%s word %0d read %h, expected %h", what, i, read_words[i], base + 32'(i)));
  endtask

  // SETTINGS PATTERN
  function automatic logic [31:0] settings_mask(input int offset);
    case (offset)
      0: return 32'h07ff_07ff;
      1: return 32'h0fff_0fff;
      2: return 32'h01ff_0fff;
      12: return 32'h0000_1f1f;
      13, 15, 17: return 32'hffff_ffff;
      16: return 32'h0f0f_ffff;
      default: return 32'h0003_ffff;
    endcase
  endfunction

  logic [31:0] settings [0:31];
  logic [31:0] value;
  real         started;

  // SEQUENCE
  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_host_smoke.vcd");
      $dumpvars(0, tb_host_smoke);
    end

    #200;
    rst_host = 1'b0;
    #50;
    rst_core = 1'b0;
    #500;

    // NO UNKNOWN OUTPUT AFTER RESET
    check((^{spi_miso, irq_n, led, soft_rst_front, soft_rst_rear, soft_rst_core, soft_rst_disp,
                       front_cam_reset_n, rear_cam_reset_n, front_set_tag, rear_set_tag, front_lost_flag,
                       rear_lost_flag, front_res_ready, rear_res_ready, disp_draw_lanes, disp_draw_status,
                       disp_tag, front_set_line_length, front_set0_homography, rear_set1_fit_passes}) !== 1'bx,
          "unknown output after reset");

    // IDENTITY AND RESET VALUES
    read_word(8'h00, value);
    check(value == 32'h4c44_5731, $sformatf("ID read %h", value));
    read_word(8'h04, value);
    check(value == 32'h0000_0300, $sformatf("CONTROL reset %h", value));
    spi_read(8'h20, 18);
    check(read_words[0] == 32'h02d0_0500, $sformatf("GEOMETRY_ACTIVE reset %h", read_words[0]));
    check(read_words[2] == 32'h0080_00c8, $sformatf("POINT_THRESHOLDS reset %h", read_words[2]));
    check(front_set_stripe_all == 1'b0 && rear_set_stripe_all == 1'b0, "STRIPE_ALL after reset");
    check(read_words[13] == 32'h3c00_f400, $sformatf("Z_WINDOW reset %h", read_words[13]));
    check(read_words[16] == 32'h0b00_1028, $sformatf("FIT reset %h", read_words[16]));
    check(read_words[17] == 32'h0000_0000, $sformatf("STRIPE reset %h", read_words[17]));
    read_word(8'h01, value);
    check(value[1:0] == 2'b11 && value[8:2] == '0, $sformatf("STATUS after reset %h", value));
    spi_read(8'h08, 4);
    check(read_words[0] == 32'h0000_0003, $sformatf("DISPLAY reset %h", read_words[0]));
    check(read_words[1] == 32'h02d0_0500, $sformatf("DISPLAY_ACTIVE reset %h", read_words[1]));
    check(read_words[2] == 32'h02ee_0672, $sformatf("DISPLAY_TOTAL reset %h", read_words[2]));
    check(read_words[3] == 32'h0003_f723, $sformatf("DISPLAY_DELAY reset %h", read_words[3]));
    check(display_values == {2'b11, 11'd1280, 11'd720, 12'd1650, 12'd750, 20'd259875},
          "display outputs after reset");

    // IO_EDGES
    // Reset 0, three bits read back, the rest read 0, each bit on its output
    read_word(8'h0c, value);
    check(value == 32'h0 && {disp_pclk_inverted, rear_capture_falling, front_capture_falling} == 3'b000,
          $sformatf("IO_EDGES reset %h", value));
    for (int pattern = 1; pattern < 8; pattern++) begin
      write_word(8'h0c, 32'hffff_fff8 | 32'(pattern));
      read_word(8'h0c, value);
      check(value == 32'(pattern), $sformatf("IO_EDGES read %h after writing %0d", value, pattern));
      check({disp_pclk_inverted, rear_capture_falling, front_capture_falling} == 3'(pattern),
            $sformatf("IO_EDGES outputs %b after writing %0d", {disp_pclk_inverted, rear_capture_falling,
                                                                 front_capture_falling}, pattern));
    end
    write_word(8'h0c, 32'h0);

    // SCK PHASE SWEEP
    // 200 ns is 5.4 host cycles, so one burst sees five phases and the start
    // offset steps fill the gaps between them.
    write_word(8'h03, 32'h0000_000a);
    for (int step = 0; step < 40; step++) begin
      #(1.0 * step);
      read_word(8'h03, value);
      check(value == 32'h0000_000a, $sformatf("IRQ_ENABLE read %h at offset %0d ns", value, step));
      read_word(8'h00, value);
      check(value == 32'h4c44_5731, $sformatf("ID read %h at offset %0d ns", value, step));
    end
    write_word(8'h03, 32'h0000_000f);

    // SHORT GEOMETRY AND FIRST COMMIT
    for (int i = 0; i < 18; i++) settings[i] = 32'hda00_3c00 ^ (32'h0103_0507 * 32'(i));
    settings[1] = {16'(FRAME_LINES), 16'(LINE_LENGTH)};
    settings[2][24] = 1'b1;   // STRIPE_ALL, with bits 31:25 set as well
    for (int i = 0; i < 18; i++) write_words[i] = settings[i];
    spi_write(8'h20, 18);
    spi_read(8'h20, 18);
    for (int i = 0; i < 18; i++)
      check(read_words[i] == (settings[i] & settings_mask(i)), $sformatf("front shadow %0d read %h", i, read_words[i]));

    write_word(8'h05, 32'h0000_0001);
    #200;
    check(front_set_tag == 1'b1, "front tag did not toggle on the first commit");
    check(front_set1_homography[17:0] == settings[3][17:0], "h11 of set 1");
    check(front_set1_homography[161:144] == settings[11][17:0], "h33 of set 1");
    check(front_set1_cell_shift == settings[16][27:24], "CELL_SHIFT of set 1");
    check(front_set0_peak_threshold == 18'd40, "set 0 changed by the first commit");
    check(front_set_line_length == 12'(LINE_LENGTH) && front_set_frame_lines == 12'(FRAME_LINES), "committed geometry");
    check(front_set_active_width == settings[0][10:0], "committed width");
    check({front_set_stripe_slope, front_set_stripe_base} == settings[17], "committed STRIPE");
    check({front_set_stripe_all, front_set_luma_min, front_set_mag_min} ==
          {settings[2][24], settings[2][23:16], settings[2][11:0]}, "committed POINT_THRESHOLDS");
    check(rear_set_stripe_all == 1'b0, "rear STRIPE_ALL changed by a front commit");
    check({rear_set_stripe_slope, rear_set_stripe_base} == 32'd0, "rear STRIPE changed by a front commit");

    // SECOND COMMIT IS HELD UNTIL A FRAME WITH TAG 1 IS PUBLISHED
    write_word(8'h2e, 32'h0000_1234);
    write_word(8'h05, 32'h0000_0001);
    write_word(8'h2e, 32'h0000_4321);
    write_word(8'h22, 32'hfeff_ffff);
    read_word(8'h22, value);
    check(value == 32'h00ff_0fff, $sformatf("POINT_THRESHOLDS read %h", value));
    check(front_set_stripe_all == 1'b1, "STRIPE_ALL changed before the held commit");
    read_word(8'h01, value);
    check(value[6] == 1'b1, "front commit busy not set while held");
    check(front_set_tag == 1'b1, "held commit was carried out");
    core_publish(1'b0, 32'h9000_0000, 1'b1, 1'b0);
    #1000;
    check(front_set_tag == 1'b0, "held commit not carried out after publication");
    check(front_set0_peak_threshold == 18'h04321, "held commit did not take the latest shadow");
    check({front_set_stripe_all, front_set_luma_min, front_set_mag_min} == {1'b0, 8'hff, 12'hfff},
          "held commit did not clear STRIPE_ALL");
    read_word(8'h01, value);
    check(value[6] == 1'b0 && value[4] == 1'b1, $sformatf("STATUS after publication %h", value));

    // RESULT READ AND INTERRUPT
    check(irq_n == 1'b0, "IRQ_N not asserted after publication");
    check_result(8'h80, 32'h9000_0000, "first result");
    read_word(8'h02, value);
    check(value[0] == 1'b1, $sformatf("IRQ_STATUS %h", value));
    write_word(8'h02, 32'h0000_0001);
    #100;
    check(irq_n == 1'b1, "IRQ_N still asserted after clear");

    // COHERENT READ
    // Two publications during one burst leave the burst on the bank it froze.
    fork
      check_result(8'h80, 32'h9000_0000, "burst across publications");
      begin
        #5000;
        core_publish(1'b0, 32'ha000_0000, 1'b0, 1'b0);
        #3000;
        core_publish(1'b0, 32'hb000_0000, 1'b0, 1'b0);
      end
    join
    check_result(8'h80, 32'hb000_0000, "burst after publications");
    core_publish(1'b1, 32'hc000_0000, 1'b0, 1'b0);
    #1000;
    check_result(8'ha0, 32'hc000_0000, "rear result");

    // CAMERA LOSS BY CLOCK, WITH A COMMIT HELD
    read_word(8'h06, value);
    check(value[16] == 1'b0, $sformatf("front flagged lost with a running camera %h", value));
    check(value[15:0] == 16'(front_frame), $sformatf("front frame count %0d, camera at %0d", value[15:0], front_frame));
    write_word(8'h02, 32'h0000_000f);
    write_word(8'h05, 32'h0000_0001);
    #200;
    check(front_set_tag == 1'b1, "commit after completed publications not carried out");
    write_word(8'h05, 32'h0000_0001);
    read_word(8'h01, value);
    check(value[6] == 1'b1, "second commit not held");

    front_clock_running = 1'b0;
    started = $realtime;
    wait (front_lost_flag == 1'b1);
    $display("clock loss flagged after %0.0f ns", $realtime - started);
    check($realtime - started < 64 * 2 * HOST_HALF + 1000.0, "clock loss flagged late");
    #500;
    read_word(8'h02, value);
    check(value[2] == 1'b1, $sformatf("lost interrupt %h", value));
    read_word(8'h01, value);
    check(value[6] == 1'b1 && front_set_tag == 1'b1, "held commit carried out while the camera is lost");

    // REJOIN AT THE NEXT START OF FRAME
    front_clock_running = 1'b1;
    wait (front_lost_flag == 1'b0);
    read_word(8'h06, value);
    check(value[16] == 1'b0, "lost bit still set after rejoin");

    // THE HELD COMMIT WAITS FOR A RESULT WITH THE CURRENT TAG
    // The frame open at the stop carries the older tag, and a LOST result with the current tag counts.
    core_publish(1'b0, 32'he000_0000, 1'b0, 1'b1);
    #1000;
    read_word(8'h01, value);
    check(value[6] == 1'b1 && front_set_tag == 1'b1, "LOST result with the older tag completed the held commit");
    core_publish(1'b0, 32'he100_0000, 1'b1, 1'b1);
    #1000;
    check(front_set_tag == 1'b0, "LOST result with the current tag did not complete the held commit");

    // CAMERA LOSS BY MISSING START OF FRAME
    @(posedge front_sof_toggle or negedge front_sof_toggle);
    front_frames_running = 1'b0;
    started = $realtime;
    wait (front_lost_flag == 1'b1);
    $display("frame loss flagged after %0.0f ns, %0.3f frame periods",
             $realtime - started, ($realtime - started) / (LINE_LENGTH * FRAME_LINES * 2 * PIXEL_HALF));
    check(($realtime - started) > 1.5 * LINE_LENGTH * FRAME_LINES * 2 * PIXEL_HALF, "frame loss flagged early");
    check(($realtime - started) < 2.0 * LINE_LENGTH * FRAME_LINES * 2 * PIXEL_HALF, "frame loss flagged late");
    front_frames_running = 1'b1;
    wait (front_lost_flag == 1'b0);

    // SYNC ERROR SEEN, CLEARED BY A COMPLETE READ ONLY
    front_sync_error_toggle = ~front_sync_error_toggle;
    #500;
    tx_bytes[0] = 8'h03;
    tx_bytes[1] = 8'h06;
    for (int i = 2; i < 5; i++) tx_bytes[i] = 8'h00;
    spi_burst(5);
    check(rx_bytes[4][1] == 1'b1, "sync error bit in a partial read");
    read_word(8'h06, value);
    check(value[17] == 1'b1, "sync error bit cleared by a partial read");
    read_word(8'h06, value);
    check(value[17] == 1'b0, "sync error bit not cleared by a complete read");

    // MARKER LOST SEEN, CLEARED ON READ
    front_marker_lost_toggle = ~front_marker_lost_toggle;
    #500;
    read_word(8'h07, value);
    check(value[18:17] == 2'b00, $sformatf("rear marker lost bit set by the front camera %h", value));
    tx_bytes[0] = 8'h03;
    tx_bytes[1] = 8'h06;
    for (int i = 2; i < 5; i++) tx_bytes[i] = 8'h00;
    spi_burst(5);
    check(rx_bytes[4][2] == 1'b1, "marker lost bit in a partial read");
    read_word(8'h06, value);
    check(value[18:17] == 2'b10, $sformatf("marker lost bit after a partial read %h", value));
    read_word(8'h06, value);
    check(value[18] == 1'b0, "marker lost bit not cleared by a complete read");
    rear_marker_lost_toggle = ~rear_marker_lost_toggle;
    #500;
    rear_marker_lost_toggle = ~rear_marker_lost_toggle;
    #500;
    read_word(8'h07, value);
    check(value[18:17] == 2'b10, $sformatf("rear marker lost bit after two losses %h", value));
    read_word(8'h07, value);
    check(value[18] == 1'b0, "rear marker lost bit not cleared by a complete read");

    // DISPLAY COMMIT
    // Bits outside the fields are written as ones and must read 0.
    write_words[0] = 32'hffff_fffe;
    write_words[1] = 32'hf880_f940;
    write_words[2] = 32'hf0fa_f1e0;
    write_words[3] = 32'hfff1_e240;
    spi_write(8'h08, 4);
    spi_read(8'h08, 4);
    check(read_words[0] == 32'h0000_0002, $sformatf("DISPLAY shadow %h", read_words[0]));
    check(read_words[1] == 32'h0080_0140, $sformatf("DISPLAY_ACTIVE shadow %h", read_words[1]));
    check(read_words[2] == 32'h00fa_01e0, $sformatf("DISPLAY_TOTAL shadow %h", read_words[2]));
    check(read_words[3] == 32'h0001_e240, $sformatf("DISPLAY_DELAY shadow %h", read_words[3]));
    check(disp_tag == 1'b0 && display_values == {2'b11, 11'd1280, 11'd720, 12'd1650, 12'd750, 20'd259875},
          "display outputs changed before the commit");
    write_word(8'h05, 32'h0000_0004);
    #200;
    check(disp_tag == 1'b1 && display_values == {2'b01, 11'd320, 11'd128, 12'd480, 12'd250, 20'd123456},
          "display commit");

    // SECOND DISPLAY COMMIT
    write_word(8'h0b, 32'h0000_0005);
    read_word(8'h01, value);
    check(value[8] == 1'b0 && disp_delay == 20'd123456, "display delay changed without a commit");
    write_word(8'h05, 32'h0000_0004);
    #200;
    check(tag_toggles == 2 && disp_tag == 1'b0 && display_values == {2'b01, 11'd320, 11'd128, 12'd480, 12'd250, 20'd5},
          $sformatf("%0d display commits, delay %0d", tag_toggles, disp_delay));

    // CORE RESET
    rst_core = 1'b1;
    #300;
    read_word(8'h01, value);
    check(value[5:4] == 2'b00, $sformatf("result valid during a core reset %h", value));
    check(front_res_ready == 1'b0, "res_ready high during a core reset");
    rst_core = 1'b0;
    #300;
    spi_read(8'h80, 32);
    for (int i = 0; i < 32; i++) check(read_words[i] == 32'd0, $sformatf("result word %0d after core reset %h", i, read_words[i]));
    core_publish(1'b0, 32'hd000_0000, 1'b1, 1'b0);
    #1000;
    check_result(8'h80, 32'hd000_0000, "first result after core reset");

    // SOFT RESET ENTRY AND RELEASE
    // CS_N rises at 16 phases against the host clock, and each burst begins 200 ns
    // after the one before, so some begin before the release count has run out.
    for (int step = 0; step < 16; step++) begin
      @(posedge clk_host);
      #(2.3 * step);
      write_word(8'h04, 32'h0000_030c);
      check(soft_bits == 4'b1100 && front_cam_reset_n && rear_cam_reset_n, $sformatf("CONTROL entry %b", soft_bits));
      write_word(8'h04, 32'h0000_0209);
      check(soft_bits[3] && soft_bits[0] && !soft_bits[1] && !front_cam_reset_n && rear_cam_reset_n,
            $sformatf("front entry with the core release pending %b", soft_bits));
      spi_read(8'h01, 4);
      check(read_words[0][5:4] == 2'b00, $sformatf("STATUS after the core reset %h", read_words[0]));
      check(read_words[3] == 32'h0000_0209, $sformatf("CONTROL after the core release %h", read_words[3]));
      write_word(8'h04, 32'h0000_0300);
      spi_read(8'h80, 32);
      for (int i = 0; i < 32; i++)
        check(read_words[i] == 32'd0, $sformatf("result word %0d after a core soft reset %h", i, read_words[i]));
      check(soft_bits == 4'b0000 && !core_domain_reset && !display_domain_reset, "domains still in reset");
    end
    $display("soft resets: %0d entries, %0d releases, %0d bursts began while a release was counted",
             soft_entries, soft_releases, early_bursts);
    $display("first host cycle after a domain release: %0.1f ns after CS_N rose at the earliest", first_cycle_min);
    check(soft_entries == 48 && soft_releases == 48 && domain_releases == 32, "soft reset changes missing");
    check(early_bursts > 0, "no burst began while a release was counted");
    core_publish(1'b0, 32'hd100_0000, 1'b0, 1'b0);
    #1000;
    check_result(8'h80, 32'hd100_0000, "first result after a core soft reset");

    $display("MISO setup at the master: minimum %0.1f ns, margin %0.1f ns over %0.1f ns",
             setup_min, setup_min - MASTER_SETUP, MASTER_SETUP);
    $display("MISO hold after the master edge: minimum %0.1f ns", hold_min);
    check(setup_min >= MASTER_SETUP, "MISO setup at the master violated");

    if (errors == 0) $display("PASS tb_host_smoke");
    else             $display("FAIL tb_host_smoke, %0d errors", errors);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL tb_host_smoke, timeout");
    $finish;
  end

endmodule
