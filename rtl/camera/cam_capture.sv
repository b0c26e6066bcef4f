// Camera capture with sync checks, frame markers and the FIFO writer.
module cam_capture
  import camera_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic [7:0]           in_luma,
  input  logic                 in_vsync,
  input  logic                 in_hsync,
  input  logic                 in_de,
  input  logic                 capture_falling_seen,   // synchronised IO_EDGES bit
  output logic                 use_falling,            // drives the input select

  input  logic [SET_WIDTH-1:0] set0_capture,
  input  logic [SET_WIDTH-1:0] set1_capture,
  input  logic                 set_tag,
  input  logic                 lost_flag,

  output logic                 stream_valid,
  output logic [7:0]           stream_luma,
  output logic [10:0]          stream_column,
  output logic                 stream_store,
  output logic                 stream_emit,
  output logic                 stream_top_clamp,
  output logic                 stream_bottom_clamp,
  output logic                 stream_first,
  output logic                 stream_last,
  output logic [TAG_WIDTH-1:0] stream_tag,

  output logic [11:0]          frame_mag_min,
  output logic [7:0]           frame_luma_min,
  output logic                 frame_stripe_all,
  output logic [15:0]          frame_stripe_base,
  output logic [15:0]          frame_stripe_slope,

  input  logic                 mark_valid,
  input  logic                 mark_point,
  input  logic                 mark_frame_last,
  input  logic                 mark_epoch,
  input  logic [35:0]          mark_entry,

  output logic                 fifo_write_enable,
  output logic [35:0]          fifo_write_data,
  input  logic                 fifo_ready_point,
  input  logic                 fifo_ready_marker,
  input  logic                 fifo_in_reset,
  output logic                 frame_end,
  output logic [3:0]           frame_end_count,

  output logic                 mon_clock_toggle,
  output logic                 mon_sof_toggle,
  output logic [15:0]          mon_frame_count_gray,
  output logic                 mon_sync_error_toggle,
  output logic                 mon_marker_lost_toggle
);

  // INPUT REGISTERS
  logic [7:0] luma;
  logic       de;
  logic       hsync;
  logic       vsync;
  logic       de_last;
  logic       hsync_last;
  logic       vsync_last;

  always_ff @(posedge clk) begin
    luma       <= in_luma;
    de         <= in_de;
    hsync      <= in_hsync;
    vsync      <= in_vsync;
    de_last    <= de;
    hsync_last <= hsync;
    vsync_last <= vsync;
  end

  logic vsync_rise;
  logic hsync_rise;
  logic run_start;
  logic run_end;

  // The input cells hold zero in reset, so a release with HSYNC high would
  // show as an HSYNC rising edge and start the line timer part way into the
  // pulse. HSYNC edges are taken once real samples have reached hsync_last,
  // four cycles after the release. VSYNC is left alone, so a release inside
  // VSYNC starts a frame.
  logic [3:0] inputs_settling;

  always_ff @(posedge clk) begin
    if (rst) inputs_settling <= '1;
    else     inputs_settling <= {inputs_settling[2:0], 1'b0};
  end

  assign vsync_rise = vsync & ~vsync_last;
  assign hsync_rise = hsync & ~hsync_last & ~inputs_settling[3];
  assign run_start  = de & ~de_last;
  assign run_end    = ~de & de_last;

  // HOST LEVELS
  // The flag history is not reset, so a flag that is already high when the
  // reset ends does not count as a new loss.
  logic tag_seen;
  logic lost_seen;
  logic lost_last;
  logic loss_rise;

  sync_stages #(.WIDTH(2)) u_host_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in ({set_tag, lost_flag}),
    .sync_out ({tag_seen, lost_seen})
  );

  always_ff @(posedge clk) lost_last <= lost_seen;

  assign loss_rise = lost_seen & ~lost_last;

  // SAMPLING EDGE
  // A change moves the samples by half a PCLK, so an HSYNC interval is not
  // checked when it starts before the samples of the new edge have reached
  // both HSYNC registers, two cycles after the VSYNC rising edge. The VSYNC
  // edge itself was found on the old edge's samples, which can sit in the
  // sensor's hold window, so its HSYNC can fall one line count either side and
  // the line count of that frame is not checked either.
  logic       edge_change;
  logic [1:0] edge_settling;
  logic       lines_unchecked;

  assign edge_change = vsync_rise & (capture_falling_seen != use_falling);

  always_ff @(posedge clk) begin
    if (rst) begin
      use_falling     <= 1'b0;
      edge_settling   <= '0;
      lines_unchecked <= 1'b0;
    end else begin
      if (vsync_rise) use_falling <= capture_falling_seen;
      if (vsync_rise) lines_unchecked <= edge_change;
      edge_settling <= {edge_settling[0], edge_change};
    end
  end

  // SETTINGS
  // The host writes a set only while the tag names the other one, and before
  // it toggles the tag, so the set that the synchronised tag names is stable.
  logic [SET_WIDTH-1:0] tagged_set;
  logic [10:0] width;
  logic [10:0] height;
  logic [11:0] line_length;
  logic [11:0] frame_lines;
  logic [11:0] mag_min;
  logic [7:0]  luma_min;
  logic        stripe_all;
  logic [15:0] stripe_base;
  logic [15:0] stripe_slope;
  logic        settings_tag;
  logic        settings_fresh;
  logic        take_settings;
  logic [10:0] half_width;
  logic [10:0] half_height;

  assign tagged_set    = tag_seen ? set1_capture : set0_capture;
  assign take_settings = vsync_rise & (settings_fresh | (tag_seen != settings_tag));
  assign half_width    = width >> 1;
  assign half_height   = height >> 1;

  always_ff @(posedge clk) begin
    // Commits made while the camera is lost can toggle the tag back to the
    // value held here, so the set is taken afresh after every loss.
    if (rst)             settings_fresh <= 1'b1;
    else if (loss_rise)  settings_fresh <= 1'b1;
    else if (vsync_rise) settings_fresh <= 1'b0;

    if (take_settings) begin
      width        <= tagged_set[SET_W +: 11];
      height       <= tagged_set[SET_H +: 11];
      line_length  <= tagged_set[SET_LINE_LENGTH +: 12];
      frame_lines  <= tagged_set[SET_FRAME_LINES +: 12];
      mag_min      <= tagged_set[SET_MAG_MIN +: 12];
      luma_min     <= tagged_set[SET_LUMA_MIN +: 8];
      stripe_all   <= tagged_set[SET_STRIPE_ALL];
      stripe_base  <= tagged_set[SET_STRIPE_BASE +: 16];
      stripe_slope <= tagged_set[SET_STRIPE_SLOPE +: 16];
      settings_tag <= tag_seen;
    end
  end

  assign frame_mag_min      = mag_min;
  assign frame_luma_min     = luma_min;
  assign frame_stripe_all   = stripe_all;
  assign frame_stripe_base  = stripe_base;
  assign frame_stripe_slope = stripe_slope;

  // FRAME STATE
  logic        in_frame;
  logic        frame_done;           // end-of-frame raised
  logic        epoch;
  logic [15:0] frame_count;
  logic        run_live;
  logic [10:0] run_length;
  logic [10:0] rows_done;
  logic [11:0] line_timer;
  logic        line_timer_valid;
  logic [11:0] line_count;
  logic        flush_active;
  logic [10:0] flush_column;

  // CHECKS
  // Every check belongs to the frame that was open before this cycle's VSYNC.
  logic sync_error;
  logic closing;
  logic frame_open;

  always_comb begin
    sync_error = 1'b0;
    if (run_live && de && de_last && run_length == width)                 sync_error = 1'b1;
    if (run_live && run_end && run_length != width)                       sync_error = 1'b1;
    if (in_frame && !vsync_rise && run_start && rows_done == height)      sync_error = 1'b1;
    if (in_frame && line_timer_valid && hsync_rise != (line_timer == line_length))
                                                                          sync_error = 1'b1;
    if (in_frame && !vsync_rise && hsync_rise && line_count == frame_lines && !lines_unchecked)
                                                                          sync_error = 1'b1;
    if (in_frame && vsync_rise && line_count != frame_lines && !lines_unchecked)
                                                                          sync_error = 1'b1;
    if (in_frame && vsync_rise && (rows_done != height || !frame_done))  sync_error = 1'b1;
  end

  assign closing    = ~vsync_rise & (sync_error | loss_rise);
  assign frame_open = vsync_rise | (in_frame & ~closing);

  // PIXEL STREAM
  logic [10:0] column;
  logic [10:0] row;
  logic        live;
  logic        pixel_go;
  logic        flush_go;
  logic        flushing;
  logic        flush_start;
  logic        epoch_next;
  logic [10:0] output_row;
  logic        region;

  assign column     = run_start ? 11'd0 : run_length;
  assign row        = vsync_rise ? 11'd0 : rows_done;
  assign live       = run_start ? (frame_open & (row < height)) : (run_live & frame_open & ~vsync_rise);
  assign pixel_go   = de & live;
  assign flush_go   = flush_active & frame_open & ~vsync_rise;
  assign flushing   = flush_active & ~de;
  assign epoch_next = epoch ^ vsync_rise;
  assign flush_start = run_live & run_end & frame_open & ~vsync_rise & (rows_done + 11'd1 == height);

  // The data fields select on flushing rather than flush_go to keep the
  // checks out of their paths. Only the valid bit waits for the checks.
  assign output_row = flushing ? height - 11'd1 : row - 11'd1;
  assign region     = (flushing | row != 11'd0) & (output_row >= half_height);

  always_ff @(posedge clk) begin
    if (rst) stream_valid <= 1'b0;
    else     stream_valid <= pixel_go | flush_go;

    stream_luma         <= luma;
    stream_column       <= flushing ? flush_column : column;
    stream_store        <= ~flushing;
    stream_emit         <= flushing | row != 11'd0;
    stream_top_clamp    <= flushing ? height == 11'd1 : row == 11'd1;
    stream_bottom_clamp <= flushing;
    stream_first        <= (flushing ? flush_column : column) == 11'd0;
    stream_last         <= (flushing ? flush_column : column) == width - 11'd1;

    stream_tag[TAG_X +: 11]    <= (flushing ? flush_column : column) - half_width;
    stream_tag[TAG_Y +: 10]    <= 10'(output_row - half_height);
    stream_tag[TAG_REGION]     <= region;
    stream_tag[TAG_EPOCH]      <= epoch_next;
    stream_tag[TAG_FRAME_LAST] <= flushing & flush_column == width - 11'd1;
  end

  assign frame_end_count = frame_count[3:0];

  // FRAME COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame         <= 1'b0;
      epoch            <= 1'b0;
      frame_count      <= '0;
      run_live         <= 1'b0;
      run_length       <= '0;
      rows_done        <= '0;
      line_timer       <= '0;
      line_timer_valid <= 1'b0;
      line_count       <= '0;
      flush_active     <= 1'b0;
      flush_column     <= '0;
      frame_end        <= 1'b0;
    end else begin
      in_frame <= frame_open;
      epoch    <= epoch_next;
      if (vsync_rise) frame_count <= frame_count + 16'd1;

      run_live   <= pixel_go;
      run_length <= de ? column + 11'd1 : 11'd0;
      if (vsync_rise)                 rows_done <= '0;
      else if (run_live && run_end)   rows_done <= rows_done + 11'd1;

      if (hsync_rise)              line_timer <= 12'd1;
      else if (line_timer != '1)   line_timer <= line_timer + 12'd1;
      line_timer_valid <= (hsync_rise & ~edge_change & (edge_settling == '0)) | (line_timer_valid & ~vsync_rise);

      if (vsync_rise)      line_count <= 12'(hsync_rise);
      else if (hsync_rise) line_count <= line_count + 12'd1;

      if (vsync_rise || closing) begin
        flush_active <= 1'b0;
      end else if (flush_start) begin
        flush_active <= 1'b1;
        flush_column <= '0;
      end else if (flush_active) begin
        flush_column <= flush_column + 11'd1;
        if (flush_column == width - 11'd1) flush_active <= 1'b0;
      end

      frame_end <= pixel_go & column == width - 11'd1 & row == height - 11'd1;
    end
  end

  // MARKER REQUESTS
  // A marker waits in its slot until the writer takes it. Aborts raised while
  // a start-of-frame waits belong to the new frame and go after it.
  logic        point_request;
  logic        point_drop;
  logic        end_raise;
  logic [17:0] dropped;
  logic [17:0] dropped_next;
  logic        to_first;

  logic        end_pending;
  logic [15:0] end_count;
  logic [17:0] end_dropped;
  logic        first_sync;
  logic        first_loss;
  logic [15:0] first_count;
  logic        start_pending;
  logic [15:0] start_count;
  logic        start_tag;
  logic        second_sync;
  logic        second_loss;
  logic [15:0] second_count;

  assign point_request = mark_valid & mark_point & in_frame & (mark_epoch == epoch);
  assign point_drop    = point_request & ~fifo_ready_point;
  assign end_raise     = mark_valid & mark_frame_last & in_frame & (mark_epoch == epoch) &
                         ~frame_done & ~vsync_rise;
  assign dropped_next  = (point_drop && dropped != '1) ? dropped + 18'd1 : dropped;
  assign to_first      = vsync_rise | ~start_pending;

  // WRITER
  logic [35:0] marker_word;
  logic        marker_go;
  logic        take_end;
  logic        take_first_sync;
  logic        take_first_loss;
  logic        take_start;
  logic        take_second_sync;
  logic        take_second_loss;

  always_comb begin
    marker_word      = '0;
    marker_go        = 1'b0;
    take_end         = 1'b0;
    take_first_sync  = 1'b0;
    take_first_loss  = 1'b0;
    take_start       = 1'b0;
    take_second_sync = 1'b0;
    take_second_loss = 1'b0;

    if (!point_request) begin
      marker_go = 1'b1;
      if (end_pending) begin
        take_end    = 1'b1;
        marker_word = {KIND_END, end_count, end_dropped};
      end else if (first_sync) begin
        take_first_sync = 1'b1;
        marker_word     = {KIND_ABORT, first_count, REASON_SYNC, 16'd0};
      end else if (first_loss) begin
        take_first_loss = 1'b1;
        marker_word     = {KIND_ABORT, first_count, REASON_LOSS, 16'd0};
      end else if (start_pending) begin
        take_start  = 1'b1;
        marker_word = {KIND_START, start_count, start_tag, 17'd0};
      end else if (second_sync) begin
        take_second_sync = 1'b1;
        marker_word      = {KIND_ABORT, second_count, REASON_SYNC, 16'd0};
      end else if (second_loss) begin
        take_second_loss = 1'b1;
        marker_word      = {KIND_ABORT, second_count, REASON_LOSS, 16'd0};
      end else begin
        marker_go = 1'b0;
      end
    end
  end

  assign fifo_write_enable = point_request ? fifo_ready_point : marker_go & fifo_ready_marker;
  assign fifo_write_data   = point_request ? mark_entry : marker_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped       <= '0;
      frame_done    <= 1'b0;
      end_pending   <= 1'b0;
      first_sync    <= 1'b0;
      first_loss    <= 1'b0;
      start_pending <= 1'b0;
      second_sync   <= 1'b0;
      second_loss   <= 1'b0;
    end else begin
      dropped <= vsync_rise ? 18'd0 : dropped_next;

      if (vsync_rise)     frame_done <= 1'b0;
      else if (end_raise) frame_done <= 1'b1;

      if (take_end)         end_pending   <= 1'b0;
      if (take_first_sync)  first_sync    <= 1'b0;
      if (take_first_loss)  first_loss    <= 1'b0;
      if (take_start)       start_pending <= 1'b0;
      if (take_second_sync) second_sync   <= 1'b0;
      if (take_second_loss) second_loss   <= 1'b0;

      if (end_raise) end_pending <= 1'b1;
      if (sync_error &  to_first) first_sync  <= 1'b1;
      if (loss_rise  &  to_first) first_loss  <= 1'b1;
      if (sync_error & ~to_first) second_sync <= 1'b1;
      if (loss_rise  & ~to_first) second_loss <= 1'b1;
      if (vsync_rise) start_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (end_raise) begin
      end_count   <= frame_count;
      end_dropped <= dropped_next;
    end
    if ((sync_error | loss_rise) & to_first)  first_count  <= frame_count;
    if ((sync_error | loss_rise) & ~to_first) second_count <= frame_count;
    if (vsync_rise) begin
      start_count <= frame_count + 16'd1;
      start_tag   <= take_settings ? tag_seen : settings_tag;
    end
  end

  // MONITOR OUTPUTS
  // A lost marker toggles mon_marker_lost_toggle only with the clock toggle,
  // once in 16 pixel clocks, because markers can be lost in consecutive cycles
  // and the host samples slower. Losses in between merge into one toggle.
  logic [3:0]  clock_divider;
  logic [15:0] count_plus_one;
  logic        marker_dropped;
  logic        marker_lost_pending;

  assign count_plus_one = frame_count + 16'd1;
  assign marker_dropped = marker_go && !fifo_ready_marker && !fifo_in_reset;

  // The host samples these without the camera clock, so they are cleared
  // asynchronously and read zero during a reset even with the clock stopped.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clock_divider          <= '0;
      mon_clock_toggle       <= 1'b0;
      mon_sof_toggle         <= 1'b0;
      mon_frame_count_gray   <= '0;
      mon_sync_error_toggle  <= 1'b0;
      mon_marker_lost_toggle <= 1'b0;
      marker_lost_pending    <= 1'b0;
    end else begin
      clock_divider <= clock_divider + 4'd1;
      if (clock_divider == 4'd15) mon_clock_toggle <= ~mon_clock_toggle;
      if (take_start)             mon_sof_toggle <= ~mon_sof_toggle;
      if (vsync_rise)             mon_frame_count_gray <= count_plus_one ^ (count_plus_one >> 1);
      if (sync_error)             mon_sync_error_toggle <= ~mon_sync_error_toggle;

      if (clock_divider == 4'd15) begin
        if (marker_lost_pending) mon_marker_lost_toggle <= ~mon_marker_lost_toggle;
        marker_lost_pending <= marker_dropped;
      end else if (marker_dropped) begin
        marker_lost_pending <= 1'b1;
      end
    end
  end

endmodule
