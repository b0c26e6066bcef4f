// Core channel and display raster driven as the host drives them, for the settings crossing checks.
`timescale 1ns / 1ps

module settings_checks_tb;

  localparam int TIMEOUT_NS = 200_000;

  localparam logic [1:0] KIND_START = 2'd1;

  // CLOCKS
  // The pixel clock runs about 450 ppm slow, so that the host edges meet it
  // at many phases over the display commits.
  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic clk_pix  = 1'b0;

  always #3.704  clk_core = ~clk_core;
  always #18.519 clk_host = ~clk_host;
  always #6.737  clk_pix  = ~clk_pix;

  string fault = "";

  initial begin
    void'($value$plusargs("fault=%s", fault));
    #(TIMEOUT_NS);
    $display("FATAL time-out after %0d ns", TIMEOUT_NS);
    $finish;
  end

  // CORE CHANNEL
  logic         rst_core = 1'b1;
  logic         fifo_rd_en;
  logic [35:0]  fifo_rd_data;
  logic         fifo_empty;
  logic         res_we;
  logic [4:0]   res_addr;
  logic [31:0]  res_wdata;
  logic         res_publish;
  logic         res_tag;
  logic         res_lost;
  logic         busy;

  logic [161:0] set0_homography     = '0;
  logic [15:0]  set0_zmin           = -16'sd3072;
  logic [15:0]  set0_zmax           = 16'd15360;
  logic [17:0]  set0_peak_threshold = 18'd40;
  logic [15:0]  set0_band_half      = 16'd205;
  logic [15:0]  set0_match_dist     = 16'd256;
  logic [161:0] set1_homography     = '0;
  logic [15:0]  set1_zmin           = -16'sd3072;
  logic [15:0]  set1_zmax           = 16'd15360;
  logic [17:0]  set1_peak_threshold = 18'd40;
  logic [15:0]  set1_band_half      = 16'd205;
  logic [15:0]  set1_match_dist     = 16'd256;

  core_channel dut_core (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .fifo_rd_en          (fifo_rd_en),
    .fifo_rd_data        (fifo_rd_data),
    .fifo_empty          (fifo_empty),
    .fifo_in_reset       (1'b0),
    .frame_end_pulse     (1'b0),
    .frame_end_key       (4'd0),
    .set0_homography     (set0_homography),
    .set0_e1             (5'd0),
    .set0_e2             (5'd0),
    .set0_zmin           (set0_zmin),
    .set0_zmax           (set0_zmax),
    .set0_peak_threshold (set0_peak_threshold),
    .set0_band_half      (set0_band_half),
    .set0_match_dist     (set0_match_dist),
    .set0_fit_passes     (4'd8),
    .set0_weight_shift   (4'd2),
    .set0_fit_min_points (12'd16),
    .set0_cell_shift     (4'd0),
    .set1_homography     (set1_homography),
    .set1_e1             (5'd0),
    .set1_e2             (5'd0),
    .set1_zmin           (set1_zmin),
    .set1_zmax           (set1_zmax),
    .set1_peak_threshold (set1_peak_threshold),
    .set1_band_half      (set1_band_half),
    .set1_match_dist     (set1_match_dist),
    .set1_fit_passes     (4'd8),
    .set1_weight_shift   (4'd2),
    .set1_fit_min_points (12'd16),
    .set1_cell_shift     (4'd0),
    .res_ready           (1'b1),
    .res_we              (res_we),
    .res_addr            (res_addr),
    .res_wdata           (res_wdata),
    .res_publish         (res_publish),
    .res_tag             (res_tag),
    .res_lost            (res_lost),
    .busy                (busy)
  );

  // POINT FIFO
  // The request is registered, and the head is read in that cycle unless the
  // FIFO is empty or read in the cycle before, as in point_fifo.
  logic [35:0] entries [0:15];
  int          head = 0;
  int          tail = 0;
  logic        request = 1'b0;
  logic        read_last = 1'b0;
  logic        reading;
  int          starts_read [0:1];

  assign fifo_empty   = head == tail;
  assign fifo_rd_data = entries[head % 16];
  assign reading      = request && !fifo_empty && !read_last;

  initial begin
    starts_read[0] = 0;
    starts_read[1] = 0;
  end

  always @(posedge clk_core) begin
    request   <= !rst_core && fifo_rd_en;
    read_last <= reading;
    if (reading) begin
      head <= head + 1;
      if (fifo_rd_data[35:34] == KIND_START) begin
        starts_read[fifo_rd_data[17]] <= starts_read[fifo_rd_data[17]] + 1;
        if (fault == "seek_read" && fifo_rd_data[17] == 1'b0) set0_zmax <= set0_zmax + 16'd1;
      end
    end
  end

  task automatic push_entry(input logic [35:0] entry);
    entries[tail % 16] = entry;
    tail = tail + 1;
  endtask

  // HOST, CAMERA FIELDS
  // A commit writes the fields and toggles the tag one host cycle later, as
  // camera_settings does. One copy stands for both sets, since the checker
  // records the set that the new tag names at each toggle.
  logic        rst_host     = 1'b1;
  logic        commit_tag   = 1'b0;
  logic [11:0] mag_min      = 12'd200;
  logic [7:0]  luma_min     = 8'd128;
  logic        stripe_all   = 1'b0;
  logic [15:0] stripe_base  = 16'd0;
  logic [15:0] stripe_slope = 16'd0;
  logic [98:0] camera_set;

  assign camera_set = {stripe_slope, stripe_base, stripe_all, luma_min, mag_min,
                       12'd750, 12'd1650, 11'd720, 11'd1280};

  task automatic commit_camera(input logic [11:0] new_mag_min, input logic [7:0] new_luma_min,
                               input logic new_stripe_all, input logic [15:0] new_stripe_base);
    @(posedge clk_host);
    mag_min     <= new_mag_min;
    luma_min    <= new_luma_min;
    stripe_all  <= new_stripe_all;
    stripe_base <= new_stripe_base;
    @(posedge clk_host);
    commit_tag <= ~commit_tag;
  endtask

  initial begin
    repeat (4) @(posedge clk_host);
    rst_host <= 1'b0;
  end

  // CAPTURE
  // VSYNC, the start-of-frame fields and the FIFO write follow the capture
  // edge by edge. A start-of-frame that the FIFO refuses is lost. Every frame
  // comes with a new tag, so the capture takes the camera fields at each
  // VSYNC. The tag passes two flops and reaches the capture at the third
  // camera edge after the toggle.
  logic        clk_camera   = 1'b0;
  logic        rst_camera   = 1'b1;
  logic        vsync_rise   = 1'b0;
  logic        start_tag    = 1'b0;
  logic [15:0] start_count  = '0;
  logic        start_taken  = 1'b0;
  logic        start_accept = 1'b0;
  logic        camera_lost  = 1'b0;
  logic [98:0] capture_set;

  always #6.734 clk_camera = ~clk_camera;

  // The start-of-frame of frame 4 is planted with the other tag in the FIFO.
  task automatic tag_frame(input logic tag, input logic [15:0] count, input logic accepted);
    logic [35:0] entry;
    entry = {KIND_START, count, tag, 17'd0};
    if (fault == "start_tag_flip" && count == 16'd4) entry[17] = !tag;
    repeat (3) @(posedge clk_camera);
    if (fault == "stripe_at_vsync" && count == 16'd3) begin
      @(posedge clk_host);
      stripe_all <= ~stripe_all;
    end
    @(posedge clk_camera);
    vsync_rise <= 1'b1;
    @(posedge clk_camera);
    vsync_rise   <= 1'b0;
    capture_set  <= camera_set;
    start_tag    <= tag;
    start_count  <= count;
    start_taken  <= 1'b1;
    start_accept <= accepted;
    @(posedge clk_camera);
    start_taken  <= 1'b0;
    start_accept <= 1'b0;
    if (accepted) push_entry(entry);
  endtask

  frame_settings_checker u_frame_check (
    .camera_clock   (clk_camera),
    .camera_reset   (rst_camera),
    .vsync_rise     (vsync_rise),
    .start_tag      (start_tag),
    .start_count    (start_count),
    .start_taken    (start_taken),
    .start_written  (start_taken && start_accept),
    .write_in_reset (1'b0),
    .capture_set    (capture_set),
    .core_clock     (clk_core),
    .core_reset     (rst_core),
    .read_in_reset  (1'b0),
    .start_read     (dut_core.taken && fifo_rd_data[35:34] == KIND_START),
    .read_tag       (fifo_rd_data[17]),
    .read_count     (fifo_rd_data[33:18]),
    .copy           (dut_core.open_frame),
    .publish        (res_publish),
    .publish_lost   (res_lost),
    .lost           (camera_lost),
    .set0           ({set0_homography, 5'd0, 5'd0, set0_zmin, set0_zmax, set0_peak_threshold,
                      set0_band_half, set0_match_dist, 4'd8, 4'd2, 12'd16, 4'd0}),
    .set1           ({set1_homography, 5'd0, 5'd0, set1_zmin, set1_zmax, set1_peak_threshold,
                      set1_band_half, set1_match_dist, 4'd8, 4'd2, 12'd16, 4'd0}),
    .host_clock     (clk_host),
    .host_reset     (rst_host),
    .commit_tag     (commit_tag),
    .camera_set0    (camera_set),
    .camera_set1    (camera_set)
  );

  // COPIES AND PUBLICATIONS
  int copies       = 0;
  int copy_tags    = 0;
  int publications = 0;
  int lost_frames  = 0;

  always @(posedge clk_core) begin
    if (!rst_core && dut_core.open_frame) begin
      copies    <= copies + 1;
      copy_tags <= (copy_tags << 1) | int'(dut_core.open_tag);
    end
    if (!rst_core && res_publish) publications <= publications + 1;
    if (!rst_core && res_publish && res_lost) lost_frames <= lost_frames + 1;
  end

  // The copy of frame 2 is forced to take set 1, which the checker did not watch.
  initial begin
    if (fault == "copy_other_set") begin
      wait (starts_read[0] == 1);
      force dut_core.open_tag = 1'b1;
      @(posedge clk_core);
      #1 release dut_core.open_tag;
    end
  end

  // Frame 2 is published LOST after set 0 was rewritten. Forced to read as a
  // result, its publication must find the set changed.
  initial begin
    if (fault == "publish_changed") begin
      wait (copies == 1);
      force dut_core.res_lost = 1'b0;
      wait (copies == 2);
      @(posedge clk_core);
      #1 release dut_core.res_lost;
    end
  end

  // Frame 4, whose set was rewritten while the camera was lost, is forced to
  // read as a result.
  initial begin
    if (fault == "lost_result") begin
      wait (copies == 3);
      force dut_core.res_lost = 1'b0;
      wait (res_publish);
      @(posedge clk_core);
      #1 release dut_core.res_lost;
    end
  end

  // HOST AND CAMERA, CORE SETS
  // Frame 1 (tag 1) loses its start-of-frame, and set 1 is rewritten after it.
  // Frame 2 (tag 0) opens from SEEK, and frame 3 (tag 1) starts while frame 2
  // is open, so it waits behind the LOST publication of frame 2. Set 0 is
  // rewritten after frame 2 has copied it, as a commit while the camera is
  // lost may do, and again while frame 3 waits. An abort ends frame 3, and
  // frame 4 (tag 0) waits in the FIFO while set 1 changes, the camera is
  // flagged lost and set 0 is rewritten. Frame 4 is aborted as the camera
  // returns.
  localparam logic [1:0]  KIND_ABORT  = 2'd3;
  localparam logic [17:0] REASON_SYNC = 18'd0;
  localparam logic [17:0] REASON_LOSS = 18'h1_0000;

  logic core_done = 1'b0;

  initial begin
    repeat (8) @(posedge clk_core);
    rst_core <= 1'b0;
    repeat (8) @(posedge clk_camera);
    rst_camera <= 1'b0;

    repeat (4) @(posedge clk_host);
    set0_zmax <= 16'd12000;
    commit_camera(12'd180, 8'd140, 1'b0, 16'd3000);
    tag_frame(1'b1, 16'd1, 1'b0);
    repeat (4) @(posedge clk_host);
    set1_zmax <= 16'd14000;
    commit_camera(12'd190, 8'd150, 1'b1, 16'd3000);
    repeat (2) @(posedge clk_host);
    if (fault == "luma_after_commit") luma_min <= 8'd151;
    repeat (2) @(posedge clk_host);
    tag_frame(1'b0, 16'd2, 1'b1);
    wait (copies == 1);

    repeat (3) @(posedge clk_host);
    set0_zmin <= 16'd100;
    commit_camera(12'd200, 8'd120, 1'b0, 16'd2500);
    repeat (3) @(posedge clk_host);
    tag_frame(1'b1, 16'd3, 1'b1);
    wait (starts_read[1] == 1);

    repeat (100) @(posedge clk_host);
    set0_peak_threshold <= 18'd60;
    if (fault == "pending_start") set1_peak_threshold <= 18'd70;
    wait (copies == 2);

    repeat (3) @(posedge clk_host);
    set1_band_half <= 16'd300;
    push_entry({KIND_ABORT, 16'd3, REASON_SYNC});
    commit_camera(12'd210, 8'd110, 1'b1, 16'd2500);
    repeat (10) @(posedge clk_host);
    tag_frame(1'b0, 16'd4, 1'b1);
    repeat (20) @(posedge clk_host);
    set1_match_dist <= 16'd300;
    repeat (20) @(posedge clk_host);
    if (fault == "fifo_wait") set0_band_half <= 16'd250;
    repeat (20) @(posedge clk_host);
    camera_lost <= 1'b1;
    repeat (20) @(posedge clk_host);
    set0_match_dist <= 16'd220;
    repeat (20) @(posedge clk_host);
    push_entry({KIND_ABORT, 16'd4, REASON_LOSS});
    repeat (20) @(posedge clk_host);
    camera_lost <= 1'b0;
    wait (publications == 3);

    repeat (20) @(posedge clk_host);
    core_done = 1'b1;
  end

  // DISPLAY RASTER
  logic        rst_pix = 1'b1;
  logic        disp_tag           = 1'b0;
  logic        disp_draw_lanes    = 1'b1;
  logic        disp_draw_status   = 1'b1;
  logic [10:0] disp_active_width  = 11'd1280;
  logic [10:0] disp_active_height = 11'd720;
  logic [11:0] disp_line_length   = 12'd1650;
  logic [11:0] disp_frame_lines   = 12'd750;
  logic [19:0] disp_delay         = 20'd259875;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        frame_start;
  logic [9:0]  half_width;
  logic        draw_lanes;
  logic        copy_window;
  logic        step;
  logic        row_start;
  logic        first_row;
  logic        de;
  logic        hsync;
  logic        vsync;
  logic        tested;
  logic        front_mark;
  logic        rear_mark;
  /* verilator lint_on UNUSEDSIGNAL */

  display_raster dut_display (
    .clk                (clk_pix),
    .reset              (rst_pix),
    .disp_tag           (disp_tag),
    .disp_draw_lanes    (disp_draw_lanes),
    .disp_draw_status   (disp_draw_status),
    .disp_active_width  (disp_active_width),
    .disp_active_height (disp_active_height),
    .disp_line_length   (disp_line_length),
    .disp_frame_lines   (disp_frame_lines),
    .disp_delay         (disp_delay),
    .front_lost         (1'b0),
    .frame_end          (1'b0),
    .frame_start        (frame_start),
    .half_width         (half_width),
    .draw_lanes         (draw_lanes),
    .copy_window        (copy_window),
    .step               (step),
    .row_start          (row_start),
    .first_row          (first_row),
    .de                 (de),
    .hsync              (hsync),
    .vsync              (vsync),
    .tested             (tested),
    .front_mark         (front_mark),
    .rear_mark          (rear_mark)
  );

  int display_copies = 0;

  always @(posedge clk_pix) begin
    if (!rst_pix && dut_display.tag_sync != dut_display.tag_last) display_copies <= display_copies + 1;
  end

  // HOST, DISPLAY SETTINGS
  // Each commit changes the values one host cycle before the tag and the next
  // one comes at the earliest, 9 host cycles after the toggle, with 0 to 3
  // further cycles so that the toggle meets the pixel clock at many phases.
  // Commit 16 falls inside a display reset, 4 host cycles after it begins and
  // 8 before its release. It toggles disp_tag to 1, so the raster takes the
  // values again at the third edge after the release.
  localparam int DISPLAY_COMMITS = 24;
  localparam int RESET_COMMIT    = 16;

  logic display_done = 1'b0;
  logic late_change  = 1'b0;
  logic early_change = 1'b0;

  always @(posedge clk_pix) begin
    if (late_change || early_change) begin
      disp_delay   <= disp_delay + 20'd1;
      late_change  <= 1'b0;
      early_change <= 1'b0;
    end
  end

  initial begin
    repeat (8) @(posedge clk_pix);
    rst_pix <= 1'b0;
    repeat (8) @(posedge clk_host);

    for (int i = 0; i < DISPLAY_COMMITS; i++) begin
      if (i == RESET_COMMIT) begin
        @(posedge clk_pix);
        rst_pix <= 1'b1;
        repeat (4) @(posedge clk_host);
      end

      disp_delay         <= 20'(100000 + 1000 * i);
      disp_active_width  <= 11'(640 + 2 * i);
      disp_draw_lanes    <= i[0];
      if (fault == "display_before_tag" && i == DISPLAY_COMMITS / 3) early_change <= 1'b1;
      if (fault == "display_release" && i == RESET_COMMIT) begin
        @(posedge clk_pix);
        rst_pix <= 1'b0;
      end

      @(posedge clk_host);
      disp_tag <= ~disp_tag;
      if (fault == "display_after_tag" && i == DISPLAY_COMMITS / 2) late_change <= 1'b1;
      if (i == RESET_COMMIT && fault != "display_release") begin
        repeat (8) @(posedge clk_host);
        @(posedge clk_pix);
        rst_pix <= 1'b0;
      end
      repeat (9 + i % 4) @(posedge clk_host);
    end

    repeat (8) @(posedge clk_host);
    display_done = 1'b1;
  end

  // END
  initial begin
    logic [2:0] expected_tags;
    int         expected_lost;

    wait (core_done && display_done);
    // Tags in copy order, frame 2 in the highest bit
    expected_tags = fault == "copy_other_set" ? 3'b110 : fault == "start_tag_flip" ? 3'b011 : 3'b010;
    expected_lost = fault == "publish_changed" || fault == "lost_result" ? 2 : 3;
    if (copies != 3 || copy_tags[2:0] != expected_tags || lost_frames != expected_lost) begin
      $display("FATAL core copies %0d with tags %b and %0d LOST publications, expected 3 with tags %b and %0d",
               copies, copy_tags[2:0], lost_frames, expected_tags, expected_lost);
    end
    if (display_copies != DISPLAY_COMMITS) begin
      $display("FATAL %0d display copies for %0d commits", display_copies, DISPLAY_COMMITS);
    end
    $display("END settings_checks_tb core copies %0d, display copies %0d, fault '%s'", copies, display_copies, fault);
    $finish;
  end

endmodule
