// Capture edge selection and disp_pclk inversion, switched at every phase.
`timescale 1ns / 1ps

module io_edges_tb;

  import camera_pkg::*;

  // RASTER
  localparam int WIDTH        = 16;
  localparam int HEIGHT       = 8;
  localparam int LINE_LENGTH  = 40;
  localparam int FRAME_LINES  = 14;
  localparam int FIRST_ACTIVE = 3;
  localparam int SYNC_COLUMN  = 24;
  localparam int SYNC_WIDTH   = 6;
  localparam int MARK_DELAY   = 5;       // stands in for gradient, CORDIC and marking points

  localparam real PCLK_HALF = 1000.0 / 74.25 / 2.0;
  localparam real PIX_HALF  = 1000.0 / 74.25 / 2.0 * (1.0 - 300.0e-6);
  localparam real LAUNCH    = 3.0;       // sensor output delay after its launch edge

  // CAMERA CLOCK AND RESET
  logic pclk         = 1'b0;
  logic pclk_running = 1'b1;
  logic rst          = 1'b1;

  always begin
    #(PCLK_HALF);
    if (pclk_running) pclk = ~pclk;
  end

  // CAMERA
  // The sensor launches on the selected edge with a fixed delay. VSYNC rises
  // 0 to 3 clocks before the HSYNC leading edge, changing from frame to frame.
  logic        launch_rising = 1'b1;
  logic        pad_vsync = 1'b0;
  logic        pad_hsync = 1'b0;
  logic        pad_de    = 1'b0;
  logic [15:0] pad_d     = 16'h1080;
  int          column = 0;
  int          line   = FRAME_LINES - 2;
  int          vsync_lead = 0;
  int          frames_sent = 0;

  task automatic camera_step();
    int row;
    bit active;
    column++;
    if (column == LINE_LENGTH) begin
      column = 0;
      line++;
      if (line == FRAME_LINES) begin
        line = 0;
        vsync_lead = (vsync_lead + 1) % 4;
      end
    end
    row    = line - FIRST_ACTIVE;
    active = row >= 0 && row < HEIGHT && column < WIDTH;
    pad_de    = active;
    pad_d     = {8'(active ? 16 * column + row : 8'h28), 8'h80};
    pad_hsync = column >= SYNC_COLUMN && column < SYNC_COLUMN + SYNC_WIDTH;
    if (line == 0 && column == SYNC_COLUMN - vsync_lead) begin
      pad_vsync = 1'b1;
      frames_sent++;
    end else if (line == 2 && column == SYNC_COLUMN) begin
      pad_vsync = 1'b0;
    end
  endtask

  always @(posedge pclk) if (launch_rising)  #(LAUNCH) camera_step();
  always @(negedge pclk) if (!launch_rising) #(LAUNCH) camera_step();

  // DEVICE
  logic        capture_falling = 1'b0;
  logic        capture_falling_seen;
  logic        use_falling;
  logic        in_vsync;
  logic        in_hsync;
  logic        in_de;
  logic [15:0] in_d;

  camera_input #(.WIDTH(19)) u_input (
    .pclk                 (pclk),
    .reset                (rst),
    .pad                  ({pad_vsync, pad_hsync, pad_de, pad_d}),
    .capture_falling      (capture_falling),
    .capture_falling_seen (capture_falling_seen),
    .use_falling          (use_falling),
    .q                    ({in_vsync, in_hsync, in_de, in_d})
  );

  logic                 stream_valid;
  logic [TAG_WIDTH-1:0] stream_tag;
  logic [MARK_DELAY-1:0] mark_valid_line;
  logic [MARK_DELAY-1:0] mark_last_line;
  logic [MARK_DELAY-1:0] mark_epoch_line;
  logic                 fifo_write_enable;
  logic [35:0]          fifo_write_data;
  logic                 mon_clock_toggle;
  logic                 mon_sof_toggle;
  logic [15:0]          mon_frame_count_gray;
  logic                 mon_sync_error_toggle;
  logic                 mon_marker_lost_toggle;

  always @(posedge pclk) begin
    mark_valid_line <= {mark_valid_line[MARK_DELAY-2:0], stream_valid};
    mark_last_line  <= {mark_last_line[MARK_DELAY-2:0], stream_tag[TAG_FRAME_LAST]};
    mark_epoch_line <= {mark_epoch_line[MARK_DELAY-2:0], stream_tag[TAG_EPOCH]};
  end

  cam_capture dut (
    .clk                    (pclk),
    .rst                    (rst),
    .in_luma                (in_d[15:8]),
    .in_vsync               (in_vsync),
    .in_hsync               (in_hsync),
    .in_de                  (in_de),
    .capture_falling_seen   (capture_falling_seen),
    .use_falling            (use_falling),
    .set0_capture           ({16'd0, 16'd0, 1'b0, 8'd128, 12'd200, 12'(FRAME_LINES), 12'(LINE_LENGTH),
                              11'(HEIGHT), 11'(WIDTH)}),
    .set1_capture           (99'd0),
    .set_tag                (1'b0),
    .lost_flag              (1'b0),
    .stream_valid           (stream_valid),
    .stream_luma            (),
    .stream_column          (),
    .stream_store           (),
    .stream_emit            (),
    .stream_top_clamp       (),
    .stream_bottom_clamp    (),
    .stream_first           (),
    .stream_last            (),
    .stream_tag             (stream_tag),
    .frame_mag_min          (),
    .frame_luma_min         (),
    .frame_stripe_all       (),
    .frame_stripe_base      (),
    .frame_stripe_slope     (),
    .mark_valid             (mark_valid_line[MARK_DELAY-1]),
    .mark_point             (1'b0),
    .mark_frame_last        (mark_last_line[MARK_DELAY-1]),
    .mark_epoch             (mark_epoch_line[MARK_DELAY-1]),
    .mark_entry             (36'd0),
    .fifo_write_enable      (fifo_write_enable),
    .fifo_write_data        (fifo_write_data),
    .fifo_ready_point       (1'b1),
    .fifo_ready_marker      (1'b1),
    .fifo_in_reset          (1'b0),
    .frame_end              (),
    .mon_clock_toggle       (mon_clock_toggle),
    .mon_sof_toggle         (mon_sof_toggle),
    .mon_frame_count_gray   (mon_frame_count_gray),
    .mon_sync_error_toggle  (mon_sync_error_toggle),
    .mon_marker_lost_toggle (mon_marker_lost_toggle)
  );

  // DISPLAY CLOCK
  logic clk_pix      = 1'b0;
  logic rst_pix;                         // X until its first assertion gives the reset an edge
  logic pclk_inverted = 1'b0;
  logic disp_pclk;

  always #(PIX_HALF) clk_pix = ~clk_pix;

  clock_forward u_forward (
    .clk      (clk_pix),
    .reset    (rst_pix),
    .inverted (pclk_inverted),
    .pad      (disp_pclk)
  );

  // CHECKS
  int errors = 0;

  task automatic fail(input string check, input string message);
    errors++;
    if (errors <= 20) $display("ERROR: %0.3f ns %s: %s", $realtime, check, message);
  endtask

  // No sync error and no abort marker, whatever the switch
  logic sync_toggle_last = 1'b0;
  int   starts = 0;
  int   start_count_last = 0;

  always @(posedge pclk) begin
    if (!rst) begin
      if (mon_sync_error_toggle !== sync_toggle_last)
        fail("no_sync_error", $sformatf("sync error toggle %b, line %0d column %0d", mon_sync_error_toggle, line, column));
      if (fifo_write_enable === 1'b1 && fifo_write_data[35:34] === KIND_ABORT)
        fail("no_abort", $sformatf("abort marker %h", fifo_write_data));
      if (fifo_write_enable === 1'b1 && fifo_write_data[35:34] === KIND_START) begin
        if (int'(fifo_write_data[33:18]) != start_count_last + 1)
          fail("frame_starts", $sformatf("start of frame %0d after %0d", fifo_write_data[33:18], start_count_last));
        start_count_last = fifo_write_data[33:18];
        starts++;
      end
    end
    sync_toggle_last = mon_sync_error_toggle;
  end

  // The selection changes only after a VSYNC rising edge, and then follows a
  // bit that was stable for the four clocks before it.
  logic vsync_rise_last = 1'b0;
  logic use_last        = 1'b0;
  logic rst_last        = 1'b0;
  logic [3:0] bit_history = '0;

  always @(posedge pclk) begin
    if (!rst) begin
      if (use_falling !== use_last && !vsync_rise_last)
        fail("edge_at_vsync", "selection changed away from a VSYNC rising edge");
      if (vsync_rise_last && (bit_history == 4'b0000 || bit_history == 4'b1111) && use_falling !== bit_history[0])
        fail("edge_taken", $sformatf("selection %b after a VSYNC with the bit at %b", use_falling, bit_history[0]));
    end
    if (rst && rst_last && use_falling !== 1'b0) fail("edge_in_reset", "selection not 0 in reset");
    rst_last        = rst;
    vsync_rise_last = dut.vsync_rise;
    use_last        = use_falling;
    bit_history     = {bit_history[2:0], capture_falling};
  end

  // disp_pclk is 0 in reset, follows the level when settled, never keeps a
  // phase shorter than half a period, and makes one whole-period phase for
  // each change while running.
  real  pad_changed_at   = 0.0;
  int   long_phases      = 0;
  int   running_changes  = 0;
  int   settled_cycles   = 0;
  logic inverted_last    = 1'b0;

  real phase;

  always @(disp_pclk) begin
    phase = $realtime - pad_changed_at;
    if (!rst_pix && pad_changed_at > 0.0) begin
      if (phase < PIX_HALF - 0.001) fail("pclk_phase", $sformatf("phase of %0.3f ns", phase));
      if (phase > 2.0 * PIX_HALF - 0.01 && phase < 2.0 * PIX_HALF + 0.01) long_phases++;
    end
    pad_changed_at = $realtime;
  end

  always @(clk_pix) begin
    #1.0;
    if (rst_pix !== 1'b0) begin
      settled_cycles = 0;
      if (disp_pclk !== 1'b0) fail("pclk_reset", "disp_pclk not 0 in reset");
    end else begin
      if (pclk_inverted !== inverted_last) settled_cycles = 0;
      else if (settled_cycles < 8) settled_cycles++;
      if (settled_cycles >= 8 && disp_pclk !== (clk_pix ^ ~pclk_inverted))
        fail("pclk_level", $sformatf("disp_pclk %b with clk_pix %b and the level at %b", disp_pclk, clk_pix, pclk_inverted));
    end
    inverted_last = pclk_inverted;
  end

  always @(pclk_inverted) if (!rst_pix) running_changes++;

  // SEQUENCE
  task automatic wait_raster(input int at_line, input int at_column);
    do @(posedge pclk); while (!(line == at_line && column == at_column));
  endtask

  task automatic run_frames(input int count);
    repeat (count) wait_raster(6, 0);
  endtask

  int frames_at_release = 0;
  int starts_at_release = 0;

  task automatic check_frame_count(input string when);
    int expected;
    expected = frames_sent - frames_at_release;
    if (starts - starts_at_release != expected)
      fail("frame_starts", $sformatf("%s: %0d starts of frame for %0d VSYNC", when, starts - starts_at_release, expected));
  endtask

  task automatic release_capture();
    repeat (6) @(posedge pclk);
    wait_raster(6, 0);
    @(posedge pclk);
    rst <= 1'b0;
    frames_at_release = frames_sent;
    starts_at_release = starts;
    start_count_last  = 0;
  endtask

  task automatic switch_sweep(input string name);
    int points [0:22];
    // Mid-frame, blanking, and every clock near the VSYNC rising edge
    points[0] = 6 * LINE_LENGTH + 5;
    points[1] = 12 * LINE_LENGTH + 30;
    for (int k = -10; k <= 10; k++) points[k + 12] = SYNC_COLUMN + k;
    for (int i = 0; i < 23; i++) begin
      wait_raster(points[i] / LINE_LENGTH, points[i] % LINE_LENGTH);
      #(0.37 * (i % 7));
      capture_falling = ~capture_falling;
      run_frames(2);
    end
    check_frame_count(name);
    $display("%s: 23 switches, %0d frames started", name, starts - starts_at_release);
  endtask

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("io_edges_tb.vcd");
      $dumpvars(0, io_edges_tb);
    end

    // Sensor launching at the rising edge, so the two samples differ by a clock
    launch_rising = 1'b1;
    release_capture();
    run_frames(3);
    switch_sweep("rising launch");

    // Sensor launching at the falling edge
    launch_rising = 1'b0;
    run_frames(2);
    starts_at_release = starts;
    frames_at_release = frames_sent;
    switch_sweep("falling launch");

    // The bit changes during a camera reset with PCLK stopped, and the reset
    // and the synchroniser settle on the same edges when PCLK returns.
    for (int k = 0; k < 2; k++) begin
      wait_raster(8, 3);
      pclk_running = 1'b0;
      rst = 1'b1;
      #(200.0);
      capture_falling = ~capture_falling;
      #(100.0);
      pclk_running = 1'b1;
      @(posedge pclk);
      @(posedge pclk) rst <= 1'b0;
      frames_at_release = frames_sent;
      starts_at_release = starts;
      start_count_last  = 0;
      run_frames(3);
      check_frame_count("reset with PCLK stopped");
    end
    $display("reset with PCLK stopped: 2 cases, selection %b", use_falling);

    check(starts > 0, "frame_starts", "no start of frame");
    $display("display clock: %0d changes while running, %0d whole-period phases", running_changes, long_phases);
    if (long_phases != running_changes)
      fail("pclk_change", $sformatf("%0d whole-period phases for %0d changes", long_phases, running_changes));
    if (errors == 0) $display("PASS io_edges_tb");
    else             $display("FAIL io_edges_tb: %0d errors", errors);
    $display("END io_edges_tb");
    $finish;
  end

  task automatic check(input bit condition, input string name, input string message);
    if (!condition) fail(name, message);
  endtask

  // Display: the level changes at many phases of clk_pix, in reset and running
  initial begin
    #(0.5) rst_pix = 1'b1;
    #(50.0) rst_pix = 1'b0;
    for (int i = 0; i < 60; i++) begin
      #(97.3 + 1.13 * i);
      pclk_inverted = ~pclk_inverted;
      if (i == 20) begin
        rst_pix = 1'b1;
        #(80.0);
        pclk_inverted = ~pclk_inverted;
        #(60.0);
        @(posedge clk_pix) rst_pix <= 1'b0;
      end
    end
  end

endmodule
