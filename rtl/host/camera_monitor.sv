// Loss monitor of one camera with its last good frame count.
module camera_monitor (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,                  // camera held in soft reset

  input  logic        mon_clock_toggle,
  input  logic        mon_sof_toggle,
  input  logic [15:0] mon_frame_count_gray,
  input  logic        mon_sync_error_toggle,
  input  logic        mon_marker_lost_toggle,

  input  logic [11:0] line_length,
  input  logic [11:0] frame_lines,

  output logic        lost,
  output logic        lost_rise,
  output logic [15:0] frame_count,
  output logic        sync_error,
  output logic        marker_lost
);

  localparam int CLOCK_TIMEOUT = 64;
  localparam int QUIET_CYCLES  = 3;

  // 27 MHz is 4/11 of 74.25 MHz, so one host cycle adds 11 quarter pixel clocks.
  localparam logic [14:0] QUARTERS_PER_CYCLE = 15'd11;

  // SYNCHRONISERS
  logic        clock_toggle;
  logic        sof_toggle;
  logic        sync_error_toggle;
  logic        marker_lost_toggle;
  logic [15:0] count_gray;

  sync_stages #(.WIDTH(20)) u_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in ({mon_clock_toggle, mon_sof_toggle, mon_sync_error_toggle, mon_marker_lost_toggle,
                mon_frame_count_gray}),
    .sync_out ({clock_toggle, sof_toggle, sync_error_toggle, marker_lost_toggle, count_gray})
  );

  // EVENTS
  // Events are masked until the synchronisers have settled after a reset or a
  // hold, because the camera toggles return to zero and would read as edges.
  logic [1:0] quiet;
  logic       clock_last;
  logic       sof_last;
  logic       sync_error_last;
  logic       marker_lost_last;
  logic       clock_event;
  logic       sof_event;

  always_ff @(posedge clk) begin
    if (rst || hold) quiet <= 2'(QUIET_CYCLES);
    else if (quiet != '0) quiet <= quiet - 2'd1;

    clock_last       <= clock_toggle;
    sof_last         <= sof_toggle;
    sync_error_last  <= sync_error_toggle;
    marker_lost_last <= marker_lost_toggle;
  end

  assign clock_event = quiet == '0 && clock_toggle != clock_last;
  assign sof_event   = quiet == '0 && sof_toggle != sof_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_error  <= 1'b0;
      marker_lost <= 1'b0;
    end else begin
      sync_error  <= quiet == '0 && sync_error_toggle != sync_error_last;
      marker_lost <= quiet == '0 && marker_lost_toggle != marker_lost_last;
    end
  end

  // CLOCK TIMER
  // A start-of-frame also restarts the timer. After the clock returns it can
  // arrive before the first clock toggle, and clearing the flag on it while
  // the timer still shows expiry would raise the flag again at once.
  logic [6:0] clock_idle;
  logic       clock_expired;

  always_ff @(posedge clk) begin
    if (rst || quiet != '0 || clock_event || sof_event) clock_idle <= '0;
    else if (!clock_expired)               clock_idle <= clock_idle + 7'd1;
  end

  assign clock_expired = clock_idle == 7'(CLOCK_TIMEOUT);

  // FRAME TIMER
  // Counts elapsed lines of the committed geometry, in quarter pixel clocks.
  logic [14:0] quarters;
  logic [14:0] quarters_next;
  logic [14:0] line_quarters;
  logic [12:0] lines;
  logic [12:0] lines_limit;
  logic        frame_expired;

  assign line_quarters = {1'b0, line_length, 2'b00};
  assign quarters_next = quarters + QUARTERS_PER_CYCLE;
  assign lines_limit   = {1'b0, frame_lines} + {2'b00, frame_lines[11:1]};
  assign frame_expired = lines >= lines_limit;

  always_ff @(posedge clk) begin
    if (rst || quiet != '0 || sof_event) begin
      quarters <= '0;
      lines    <= '0;
    end else if (!frame_expired) begin
      if (quarters_next >= line_quarters) begin
        quarters <= quarters_next - line_quarters;
        lines    <= lines + 13'd1;
      end else begin
        quarters <= quarters_next;
      end
    end
  end

  // LOSS FLAG
  logic lost_set;

  assign lost_set = clock_expired || frame_expired;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost      <= 1'b0;
      lost_rise <= 1'b0;
    end else begin
      lost_rise <= !lost && !sof_event && lost_set;
      if (sof_event)     lost <= 1'b0;
      else if (lost_set) lost <= 1'b1;
    end
  end

  // LAST GOOD FRAME COUNT
  logic [15:0] count_binary;

  always_comb begin
    for (int i = 0; i < 16; i++) count_binary[i] = ^(count_gray >> i);
  end

  always_ff @(posedge clk) begin
    if (rst)                    frame_count <= '0;
    else if (!lost && !lost_set) frame_count <= count_binary;
  end

endmodule
