// Smoke testbench of the camera channel on short frames.
`timescale 1ns/1ps

module cam_channel_tb;

  localparam int WIDTH             = 64;
  localparam int HEIGHT            = 32;
  localparam int LINE_LENGTH       = 96;
  localparam int FRAME_LINES       = 40;
  localparam int FIRST_ACTIVE_LINE = 4;
  localparam int SYNC_COLUMN       = 70;
  localparam int SYNC_WIDTH        = 6;
  localparam int CORE_RESET_CYCLES = 200;

  // CLOCKS
  logic pclk     = 1'b0;
  logic clk_core = 1'b0;

  always #6.734 pclk     = ~pclk;       // 74.25 MHz
  always #3.704 clk_core = ~clk_core;   // 135 MHz

  // DEVICE UNDER TEST
  logic        rst_cam  = 1'b1;
  logic        rst_core = 1'b1;
  logic [15:0] in_d     = 16'h1080;
  logic        in_vsync = 1'b0;
  logic        in_hsync = 1'b0;
  logic        in_de    = 1'b0;

  // Capture fields of one set: STRIPE word, LUMA_MIN, MAG_MIN, frame lines, line length, H, W
  function automatic logic [98:0] capture_set(input logic [11:0] mag_min, input logic [7:0] luma_min,
                                              input logic stripe_all, input logic [15:0] stripe_base,
                                              input logic [15:0] stripe_slope);
    capture_set = {stripe_slope, stripe_base, stripe_all, luma_min, mag_min, 12'(FRAME_LINES),
                   12'(LINE_LENGTH), 11'(HEIGHT), 11'(WIDTH)};
  endfunction

  logic [98:0] set0_capture      = capture_set(12'd200, 8'd128, 1'b0, 16'd0, 16'd0);
  logic [98:0] set1_capture      = capture_set(12'd200, 8'd128, 1'b0, 16'd0, 16'd0);
  logic        set_tag           = 1'b0;
  logic        lost_flag         = 1'b0;
  logic        use_falling;

  logic        mon_clock_toggle;
  logic        mon_sof_toggle;
  logic [15:0] mon_frame_count_gray;
  logic        mon_sync_error_toggle;
  logic        mon_marker_lost_toggle;

  logic        fifo_rd_en = 1'b0;
  logic [35:0] fifo_rd_data;
  logic        fifo_empty;
  logic        fifo_in_reset;
  logic        frame_end_pulse;

  cam_channel dut (
    .pclk                  (pclk),
    .rst_cam               (rst_cam),
    .in_d                  (in_d),
    .in_vsync              (in_vsync),
    .in_hsync              (in_hsync),
    .in_de                 (in_de),
    .capture_falling_seen  (1'b0),
    .use_falling           (use_falling),
    .set0_capture          (set0_capture),
    .set1_capture          (set1_capture),
    .set_tag               (set_tag),
    .lost_flag             (lost_flag),
    .mon_clock_toggle      (mon_clock_toggle),
    .mon_sof_toggle        (mon_sof_toggle),
    .mon_frame_count_gray  (mon_frame_count_gray),
    .mon_sync_error_toggle (mon_sync_error_toggle),
    .mon_marker_lost_toggle (mon_marker_lost_toggle),
    .clk_core              (clk_core),
    .rst_core              (rst_core),
    .fifo_rd_en            (fifo_rd_en),
    .fifo_rd_data          (fifo_rd_data),
    .fifo_empty            (fifo_empty),
    .fifo_in_reset         (fifo_in_reset),
    .frame_end_pulse       (frame_end_pulse)
  );

  // STIMULUS FILE
  string  directory;
  integer stimulus;
  integer log_file;
  integer frame_total;
  integer fields;
  logic [7:0] image [0:HEIGHT-1][0:WIDTH-1];

  integer short_row;
  integer loss_line;
  integer commit;
  integer mag_min;
  integer luma_min;
  integer stripe_base;
  integer stripe_slope;
  integer stripe_all;
  integer stall;
  integer core_reset_line;
  integer camera_reset_line;
  integer frame_lines;
  integer vsync_column;
  integer late_hsync_line;
  integer loss_column;
  integer first_line;
  integer vsync_de;

  task automatic read_frame;
    integer value;
    fields = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", short_row, loss_line,
                     commit, mag_min, luma_min, stall, core_reset_line, camera_reset_line,
                     frame_lines, vsync_column, late_hsync_line, loss_column, first_line, vsync_de,
                     stripe_base, stripe_slope, stripe_all);
    if (fields != 17) $fatal(1, "stimulus: frame header unreadable");
    for (int v = 0; v < HEIGHT; v++) begin
      for (int u = 0; u < WIDTH; u++) begin
        if ($fscanf(stimulus, "%h", value) != 1) $fatal(1, "stimulus: image unreadable");
        image[v][u] = value[7:0];
      end
    end
  endtask

  task automatic clear_controls;
    short_row         = -1;
    loss_line         = -1;
    commit            = 0;
    stall             = 0;
    core_reset_line   = -1;
    camera_reset_line = -1;
    vsync_column      = SYNC_COLUMN;
    late_hsync_line   = -1;
    loss_column       = 0;
    first_line        = FIRST_ACTIVE_LINE;
    vsync_de          = 0;
  endtask

  // CAMERA
  logic reader_stall        = 1'b0;
  logic core_reset_request  = 1'b0;
  logic logging             = 1'b0;
  integer sync_error_toggles = 0;
  logic sync_error_last     = 1'b0;
  integer marker_lost_toggles = 0;
  logic marker_lost_last    = 1'b0;

  always @(posedge pclk) begin
    if (!rst_cam && mon_sync_error_toggle != sync_error_last) sync_error_toggles++;
    if (!rst_cam && mon_marker_lost_toggle != marker_lost_last) marker_lost_toggles++;
    sync_error_last  <= mon_sync_error_toggle;
    marker_lost_last <= mon_marker_lost_toggle;
  end

  // UNKNOWN OUTPUTS
  // Icarus 13 misreports $isunknown on vectors wider than 32 bits, so the
  // checks reduce to one bit first.
  always @(posedge pclk) begin
    if (logging && (^{mon_clock_toggle, mon_sof_toggle, mon_frame_count_gray,
                      mon_sync_error_toggle, mon_marker_lost_toggle}) === 1'bx)
      $fatal(1, "unknown monitor output at %0t", $realtime);
  end

  always @(posedge clk_core) begin
    if (logging && (^{fifo_rd_data, fifo_empty, fifo_in_reset, frame_end_pulse}) === 1'bx)
      $fatal(1, "unknown read port output at %0t", $realtime);
  end

  task automatic drive_frame(input bit blank, input integer lines);
    integer row;
    integer sync_start;
    bit     active;
    bit     vsync_run;
    for (int line = 0; line < lines; line++) begin
      for (int column = 0; column < LINE_LENGTH; column++) begin
        @(posedge pclk);
        row       = line - first_line;
        active    = !blank && row >= 0 && row < HEIGHT && column < (row == short_row ? WIDTH - 1 : WIDTH);
        vsync_run = !blank && line == 0 && column >= vsync_column && column < vsync_column + vsync_de;
        in_de    <= active || vsync_run;
        in_d     <= active ? {image[row][column], 8'h80} : 16'h1080;
        sync_start = line == late_hsync_line ? SYNC_COLUMN + 1 : SYNC_COLUMN;
        in_hsync <= column >= sync_start && column < sync_start + SYNC_WIDTH;
        in_vsync <= !blank && ((line == 0 && column >= vsync_column) || line == 1 ||
                               (line == 2 && column < vsync_column));

        if (!blank && line == 0 && column == 0) begin
          if (reader_stall && !stall) $fdisplay(log_file, "T %0d", marker_lost_toggles);
          $fdisplay(log_file, "M %0d", marker_lost_toggles);
          reader_stall = stall != 0;
          if (commit != 0) begin
            if (set_tag) set0_capture <= capture_set(12'(mag_min), 8'(luma_min), stripe_all != 0,
                                                     16'(stripe_base), 16'(stripe_slope));
            else         set1_capture <= capture_set(12'(mag_min), 8'(luma_min), stripe_all != 0,
                                                     16'(stripe_base), 16'(stripe_slope));
          end
        end
        if (!blank && commit != 0 && line == 0 && column == 8) set_tag <= ~set_tag;
        if (line == loss_line && column == loss_column)  lost_flag <= 1'b1;
        if (line == loss_line + 2 && column == 0)        lost_flag <= 1'b0;
        if (line == camera_reset_line && column == 10)   rst_cam <= 1'b1;
        if (line == camera_reset_line && column == 14)   rst_cam <= 1'b0;
        if (line == core_reset_line && column == 10)     core_reset_request = ~core_reset_request;
      end
    end
  endtask

  // CORE READER
  // Requests a read about three cycles in four, and not at all while stalled.
  // The FIFO registers the request and reads in the next cycle unless it is
  // empty, in reset or read in the cycle before.
  logic [15:0] lfsr             = 16'hace1;
  integer      core_reset_count = 20;
  logic        core_reset_seen  = 1'b0;
  logic        in_reset_last    = 1'b1;
  logic        requested        = 1'b0;
  logic        read_last        = 1'b0;
  logic        read_now;

  assign read_now = requested && !read_last && !fifo_in_reset && !fifo_empty;

  always @(posedge clk_core) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (read_now) $fdisplay(log_file, "E %09h", fifo_rd_data);
    requested <= fifo_rd_en && !fifo_in_reset;
    read_last <= read_now;
    if (frame_end_pulse) $fdisplay(log_file, "P");
    if (logging && fifo_in_reset != in_reset_last) $fdisplay(log_file, "I %0d", fifo_in_reset);
    in_reset_last <= fifo_in_reset;
    fifo_rd_en    <= !reader_stall && lfsr[1:0] != 2'b00;

    if (core_reset_request != core_reset_seen) begin
      core_reset_seen  <= core_reset_request;
      core_reset_count <= CORE_RESET_CYCLES;
    end else if (core_reset_count > 0) begin
      core_reset_count <= core_reset_count - 1;
    end
    rst_core <= core_reset_count > 0;
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir= given");
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    if (stimulus == 0) $fatal(1, "cannot open %s/stimulus.txt", directory);
    log_file = $fopen({directory, "/entries.log"}, "w");
    if (log_file == 0) $fatal(1, "cannot write %s/entries.log", directory);
    if ($fscanf(stimulus, "%d", frame_total) != 1) $fatal(1, "stimulus: frame count unreadable");

    repeat (8) @(posedge pclk);
    rst_cam <= 1'b0;
    wait (core_reset_count == 0);
    repeat (10) @(posedge clk_core);
    logging = 1'b1;

    clear_controls();
    drive_frame(1'b1, 3);
    for (int frame = 0; frame < frame_total; frame++) begin
      read_frame();
      drive_frame(1'b0, frame_lines);
    end

    // The last end of frame is out by now; finish before the missing next
    // HSYNC would count as a sync error.
    repeat (40) @(posedge clk_core);
    if (!fifo_empty) $fatal(1, "FIFO not drained at the end");
    $fdisplay(log_file, "M %0d", marker_lost_toggles);
    $fdisplay(log_file, "S %0d", sync_error_toggles);
    $fdisplay(log_file, "DONE");
    $fclose(log_file);
    $finish;
  end

endmodule
