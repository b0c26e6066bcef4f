// Point FIFO between a 74.25 MHz writer and a reader taking one entry per 16-cycle slot.
`timescale 1ps / 1fs

module point_fifo_tb;

  // Half periods of 74.25 MHz and 135 MHz, in the exact ratio 11 : 20
  localparam real WRITE_HALF = 6734.0067;
  localparam real READ_HALF  = 3703.7037;

  localparam logic [1:0] KIND_POINT = 2'd0;
  localparam logic [1:0] KIND_END   = 2'd2;

  // SETTINGS
  string  mode;             // burst, reset_write or reset_read
  int     points;           // points in the burst or in the traffic
  int     gap;              // write clocks from one point to the next
  int     phase;            // read clock start after the write clock, ps
  int     marker;           // end-of-frame marker after the last point
  int     reset_at;         // point index at which the reset is asserted
  int     reset_cycles;     // reset length in cycles of its own clock
  int     timeout_cycles;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "burst";
    if (!$value$plusargs("points=%d", points)) points = 100;
    if (!$value$plusargs("gap=%d", gap)) gap = 1;
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    if (!$value$plusargs("marker=%d", marker)) marker = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 20;
    if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 200000;
    if (mode != "burst" && mode != "reset_write" && mode != "reset_read") begin
      $display("FATAL unknown mode %s", mode);
      $finish;
    end
  end

  // CLOCKS
  logic write_clock = 1'b0;
  logic read_clock  = 1'b0;

  always #(WRITE_HALF) write_clock = ~write_clock;

  initial begin
    #(phase * 1.0);
    forever #(READ_HALF) read_clock = ~read_clock;
  end

  // DUT
  logic        write_reset_in;
  logic        write_enable;
  logic [35:0] write_data;
  logic        write_ready_point;
  logic        write_ready_marker;
  logic        write_in_reset;
  logic        read_reset_in;
  logic        read_request;
  logic [35:0] read_data;
  logic        read_empty;
  logic        read_in_reset;
  logic        frame_end_pulse;
  logic        frame_end = 1'b0;

  point_fifo dut (
    .write_clock        (write_clock),
    .write_reset_in     (write_reset_in),
    .write_enable       (write_enable),
    .write_data         (write_data),
    .write_ready_point  (write_ready_point),
    .write_ready_marker (write_ready_marker),
    .write_in_reset     (write_in_reset),
    .frame_end          (frame_end),
    .frame_end_count    (4'd0),
    .read_clock         (read_clock),
    .read_reset_in      (read_reset_in),
    .read_request       (read_request),
    .read_data          (read_data),
    .read_empty         (read_empty),
    .read_in_reset      (read_in_reset),
    .frame_end_pulse    (frame_end_pulse),
    .frame_end_key      ()
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t %s", $time, message);
  endtask

  function automatic logic [35:0] point_word(input logic [30:0] index);
    return {KIND_POINT, index, 3'd0};
  endfunction

  // WRITER
  // A point is offered on its write clock whatever the FIFO state, as the
  // camera cannot stall. It goes in when write_ready_point is high, else it
  // is dropped and counted. Entries are kept per epoch, which the first
  // mid-traffic reset ends.
  localparam int LOG_DEPTH = 65536;

  logic [35:0] accepted [0:1][0:LOG_DEPTH-1];
  int          accepted_count [0:1];
  int          dropped [0:LOG_DEPTH-1];
  int          dropped_count = 0;
  int          write_cycle   = 0;
  int          offered       = 0;
  int          first_after_reset = -1;
  logic        offer_point;
  logic        offer_marker;
  logic        marker_done      = 1'b0;
  logic        marker_reserved  = 1'b0;   // marker went in while points were refused
  logic        started          = 1'b0;
  logic        write_reset_seen = 1'b0;
  logic        write_epoch      = 1'b0;
  int          reset_write_cycle = 0;
  logic        write_in_reset_last = 1'b0;
  logic        write_release_seen  = 1'b0;

  initial begin
    accepted_count[0] = 0;
    accepted_count[1] = 0;
  end

  assign offer_point  = started && offered < points && (write_cycle % gap) == 0;
  assign offer_marker = started && offered == points && marker != 0 && !marker_done;

  always_comb begin
    write_enable = 1'b0;
    write_data   = '0;
    if (offer_point) begin
      write_enable = write_ready_point;
      write_data   = point_word(31'(offered));
    end else if (offer_marker) begin
      write_enable = write_ready_marker;
      write_data   = {KIND_END, 16'h0E0F, 18'(points)};
    end
  end

  initial write_reset_in = 1'b1;

  always @(posedge write_clock) begin
    write_cycle <= write_cycle + 1;
    if (frame_end) frame_end <= 1'b0;
    if (write_cycle == 4) write_reset_in <= 1'b0;
    if (write_cycle == 16) started <= 1'b1;

    if (started) begin
      // Reset in mid-traffic, aligned to the write clock
      if (mode == "reset_write" && offered == reset_at && !write_reset_seen) begin
        write_reset_in    <= 1'b1;
        write_reset_seen  <= 1'b1;
        reset_write_cycle <= 1;
      end
      if (write_reset_seen && write_reset_in) begin
        reset_write_cycle <= reset_write_cycle + 1;
        if (reset_write_cycle == reset_cycles) write_reset_in <= 1'b0;
      end

      if ((^{write_ready_point, write_ready_marker, write_in_reset}) === 1'bx)
        fail($sformatf("unknown write side status %b %b %b", write_ready_point, write_ready_marker, write_in_reset));

      // Either side's reset holds the write side
      if ((write_reset_in || read_reset_in) && !write_in_reset)
        fail("write_in_reset low while a reset input is high");
      if (write_in_reset && (write_ready_point || write_ready_marker))
        fail("write side ready while in reset");
      if (write_ready_point && !write_ready_marker)
        fail("write_ready_point without write_ready_marker");
      if (write_in_reset) write_epoch <= 1'b1;

      // This cycle's offer
      if (offer_point) begin
        if (write_enable) begin
          keep(write_epoch, write_data);
          if (write_epoch && first_after_reset < 0) begin
            first_after_reset = offered;
            if (!write_in_reset_last) fail("first point after the reset not taken in the first cycle");
          end
        end else begin
          if (dropped_count < LOG_DEPTH) dropped[dropped_count] = offered;
          dropped_count++;
        end
        offered <= offered + 1;
      end else if (offer_marker) begin
        if (write_enable) begin
          keep(write_epoch, write_data);
          marker_done     <= 1'b1;
          marker_reserved <= !write_ready_point;
          frame_end       <= 1'b1;
        end else begin
          fail("marker refused");
        end
      end
    end
  end

  task automatic keep(input logic epoch, input logic [35:0] word);
    if (accepted_count[epoch] < LOG_DEPTH) accepted[epoch][accepted_count[epoch]] = word;
    accepted_count[epoch]++;
  endtask

  // The cycle after write_in_reset falls must take the point offered in it.
  always @(posedge write_clock) begin
    write_in_reset_last <= write_in_reset;
    if (started && write_epoch && write_in_reset_last && !write_in_reset) begin
      write_release_seen <= 1'b1;
      if (!offer_point) fail("no point offered in the first write cycle after the reset");
    end
  end

  // READER
  // One entry per slot of 16 read cycles, as the core channel takes them. The
  // reader requests a read for the next cycle whenever its slot allows one by
  // then, also in reset and in the first cycles after it, and the FIFO reads
  // in that cycle unless it is empty, in reset or has read in the cycle before.
  int   slot_wait   = 0;
  int   read_cycle  = 0;
  int   last_pop    = -100;
  int   popped [0:1];
  logic read_reset_seen = 1'b0;
  logic read_epoch      = 1'b0;
  logic read_in_reset_last = 1'b0;
  logic read_release_seen  = 1'b0;
  logic requested       = 1'b0;
  logic taken_last      = 1'b0;
  logic first_read_cycle;
  logic take;
  int   reset_read_cycle = 0;

  initial begin
    read_reset_in = 1'b1;
    popped[0] = 0;
    popped[1] = 0;
  end

  assign first_read_cycle = read_epoch && read_in_reset_last && !read_in_reset;
  assign read_request     = slot_wait <= 1;
  assign take             = requested && !taken_last && !read_empty && !read_in_reset;

  always @(posedge read_clock) begin
    read_cycle <= read_cycle + 1;
    if (read_cycle == 8) read_reset_in <= 1'b0;
    read_in_reset_last <= read_in_reset;
    requested          <= read_request;
    taken_last         <= take;

    if (started) begin
      // Reset in mid-traffic, aligned to the read clock
      if (mode == "reset_read" && offered >= reset_at && !read_reset_seen) begin
        read_reset_in    <= 1'b1;
        read_reset_seen  <= 1'b1;
        reset_read_cycle <= 1;
      end
      if (read_reset_seen && read_reset_in) begin
        reset_read_cycle <= reset_read_cycle + 1;
        if (reset_read_cycle == reset_cycles) read_reset_in <= 1'b0;
      end

      if ((^{read_empty, read_in_reset}) === 1'bx)
        fail($sformatf("unknown read side status %b %b", read_empty, read_in_reset));

      // Either side's reset holds the read side. read_empty is checked from
      // the second edge in reset, because the queue clears on the first and
      // the core gates its reads with read_in_reset until then.
      if ((write_reset_in || read_reset_in) && !read_in_reset)
        fail("read_in_reset low while a reset input is high");
      if (read_in_reset && read_in_reset_last && !read_empty)
        fail("read side not empty in reset");
      if (read_in_reset) read_epoch <= 1'b1;

      if (first_read_cycle) begin
        read_release_seen <= 1'b1;
        if (!read_empty) fail("entry present in the first read cycle after the reset");
      end
    end

    if (take) begin
      if (read_cycle - last_pop < 16) fail("reader took two entries within one slot");
      last_pop  <= read_cycle;
      pop_check(read_epoch, read_data);
      slot_wait <= 15;
    end else if (slot_wait != 0) begin
      slot_wait <= slot_wait - 1;
    end
  end

  task automatic pop_check(input logic epoch, input logic [35:0] word);
    int position;
    position = popped[epoch];
    popped[epoch]++;
    if (position >= accepted_count[epoch] || position >= LOG_DEPTH)
      fail($sformatf("entry %h read in epoch %0d but never accepted", word, epoch));
    else if (word !== accepted[epoch][position])
      fail($sformatf("epoch %0d entry %0d read %h, expected %h", epoch, position, word, accepted[epoch][position]));
  endtask

  // FRAME-END EVENT
  // One pulse on the read side for the frame end written after the marker
  int frame_end_pulses = 0;

  always @(posedge read_clock) begin
    if (frame_end_pulse === 1'b1) frame_end_pulses <= frame_end_pulses + 1;
    else if (frame_end_pulse !== 1'b0 && started) fail("unknown frame_end_pulse");
  end

  // END OF RUN
  // The run ends once every offer is made and the FIFO has been empty for 200 read cycles.
  int idle_cycles = 0;

  always @(posedge read_clock) begin
    if (started && offered == points && (marker == 0 || marker_done) && read_empty
        && !write_in_reset && !read_in_reset)
      idle_cycles <= idle_cycles + 1;
    else
      idle_cycles <= 0;
    if (idle_cycles == 200) finish_run();
    if (read_cycle == timeout_cycles) begin
      fail("time-out");
      finish_run();
    end
  end

  task automatic finish_run();
    if (mode == "burst") begin
      if (popped[0] != accepted_count[0])
        fail($sformatf("%0d entries read, %0d accepted", popped[0], accepted_count[0]));
    end else begin
      if (!write_release_seen) fail("write side never left a mid-traffic reset");
      if (!read_release_seen) fail("read side never left a mid-traffic reset");
      if (popped[1] != accepted_count[1])
        fail($sformatf("%0d entries read after the reset, %0d accepted after it", popped[1], accepted_count[1]));
      $display("RESET read_before %0d accepted_before %0d accepted_after %0d first_after %0d",
               popped[0], accepted_count[0], accepted_count[1], first_after_reset);
    end
    if (frame_end_pulses != ((marker != 0 && mode == "burst") ? 1 : 0))
      fail($sformatf("%0d frame-end pulses", frame_end_pulses));
    $display("DROPPED %0d", dropped_count);
    for (int i = 0; i < dropped_count && i < LOG_DEPTH; i++) $display("DROP %0d", dropped[i]);
    $display("ACCEPTED %0d", accepted_count[0] + accepted_count[1]);
    $display("MARKER %0d", marker_done);
    $display("MARKER_RESERVED %0d", marker_reserved);
    if (errors == 0) $display("PASS point_fifo_tb");
    else $display("FAIL point_fifo_tb %0d errors", errors);
    $finish;
  endtask

endmodule
