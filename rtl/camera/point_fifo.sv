// Asynchronous 4,096 x 36 point FIFO, one reset unit with its frame-end synchroniser.
module point_fifo (
  input  logic        write_clock,
  input  logic        write_reset_in,
  input  logic        write_enable,
  input  logic [35:0] write_data,
  output logic        write_ready_point,   // at least two entries free
  output logic        write_ready_marker,  // at least one entry free
  output logic        write_in_reset,
  input  logic        frame_end,
  input  logic [3:0]  frame_end_count,     // frame count bits 3:0, steady around frame_end

  input  logic        read_clock,
  input  logic        read_reset_in,
  input  logic        read_request,        // read the head in the next cycle
  output logic [35:0] read_data,
  output logic        read_empty,
  output logic        read_in_reset,
  output logic        frame_end_pulse,
  output logic [3:0]  frame_end_key        // frame count bits of the event, valid with the pulse
);

  localparam int          POINTER_WIDTH = 13;
  localparam logic [12:0] LAST_FOR_POINT  = 13'd4094;
  localparam logic [12:0] LAST_FOR_MARKER = 13'd4095;

  function automatic logic [12:0] to_gray(input logic [12:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [12:0] from_gray(input logic [12:0] gray);
    logic [12:0] value;
    for (int i = 0; i < POINTER_WIDTH; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // RESET UNIT
  // Either side's reset holds both halves. Each half is released by its own clock.
  logic write_reset;
  logic read_reset;

  sync_reset_either u_write_reset (
    .clk       (write_clock),
    .reset_a   (write_reset_in),
    .reset_b   (read_reset_in),
    .reset_out (write_reset)
  );

  sync_reset_either u_read_reset (
    .clk       (read_clock),
    .reset_a   (write_reset_in),
    .reset_b   (read_reset_in),
    .reset_out (read_reset)
  );

  assign write_in_reset = write_reset;
  assign read_in_reset  = read_reset;

  // WRITE SIDE
  // The write pointer and the frame-end toggle are reset asynchronously,
  // because the pixel clock may be stopped while the core resets the unit
  // and the read side samples both.
  logic [12:0] read_gray;            // pop pointer, from the read side
  logic [12:0] write_pointer;
  logic [12:0] write_pointer_next;
  logic [12:0] write_gray;
  logic [12:0] read_gray_seen;
  logic        write_accept;
  logic        frame_end_toggle;
  logic [3:0]  frame_end_held;

  assign write_accept       = write_enable & write_ready_marker;
  assign write_pointer_next = write_pointer + 13'(write_accept);

  sync_stages #(.WIDTH(POINTER_WIDTH)) u_read_pointer_sync (
    .clk      (write_clock),
    .rst      (write_reset),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge write_clock or posedge write_reset) begin
    if (write_reset) begin
      write_pointer    <= '0;
      write_gray       <= '0;
      frame_end_toggle <= 1'b0;
      frame_end_held   <= '0;
    end else begin
      write_pointer    <= write_pointer_next;
      write_gray       <= to_gray(write_pointer_next);
      if (frame_end) begin
        frame_end_toggle <= ~frame_end_toggle;
        frame_end_held   <= frame_end_count;
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // ROOM
  // Room is counted against a read pointer a few cycles old, which can only
  // understate it. Both outcomes of this cycle's write are compared ahead and
  // picked in the next cycle, to keep the write decision out of the subtraction.
  logic [12:0] used;
  logic        written;
  logic        point_room_now;
  logic        point_room_after;
  logic        marker_room_now;
  logic        marker_room_after;

  assign used = write_pointer - from_gray(read_gray_seen);

  always_ff @(posedge write_clock) begin
    if (write_reset) written <= 1'b0;
    else             written <= write_accept;
    point_room_now    <= used <= LAST_FOR_POINT;
    point_room_after  <= used <= LAST_FOR_POINT - 13'd1;
    marker_room_now   <= used <= LAST_FOR_MARKER;
    marker_room_after <= used <= LAST_FOR_MARKER - 13'd1;
  end

  assign write_ready_point  = ~write_reset & (written ? point_room_after  : point_room_now);
  assign write_ready_marker = ~write_reset & (written ? marker_room_after : marker_room_now);

  // READ SIDE FETCH
  // Entries are fetched ahead into a four-entry queue whose head is the
  // first-word-fall-through output. The fetch pointer runs ahead of the pop
  // pointer, and only the pop pointer goes back to the write side, so the
  // queue never adds to the 4,096 entries.
  logic [12:0] write_gray_seen;
  logic [12:0] fetch_pointer;
  logic [12:0] fetch_gray;
  logic [12:0] fetch_gray_next;      // Gray code of fetch_pointer + 1
  logic [12:0] pop_pointer;
  logic        more_here;            // an entry waits at fetch_pointer
  logic        more_after;           // an entry waits at fetch_pointer + 1
  logic        fetched;
  logic        fetch;
  logic        pop;
  logic [2:0]  held;                 // fetched and not yet popped

  sync_stages #(.WIDTH(POINTER_WIDTH)) u_write_pointer_sync (
    .clk      (read_clock),
    .rst      (read_reset),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  // READ REQUEST
  // The request is registered here, so that no logic of the reader reaches
  // the queue. The reader forms it a cycle ahead, before it knows whether the
  // current cycle reads, so the cycle after a read takes no request. A read
  // in reset is void, because the reset clears the queue and the pointers.
  logic requested;
  logic read_last;
  logic pop_ready;                   // a request would pop now: not read_last and the head is valid

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      requested <= 1'b0;
      read_last <= 1'b0;
    end else begin
      requested <= read_request;
      read_last <= pop;
    end
  end

  // The two look-ahead flags compare against a write pointer one cycle old,
  // which can only understate what is there, and keep the increment out of
  // the fetch decision.
  assign fetch = (fetched ? more_after : more_here) & ~held[2];
  assign pop   = requested & pop_ready;

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      fetch_pointer   <= '0;
      fetch_gray      <= '0;
      fetch_gray_next <= to_gray(13'd1);
      pop_pointer     <= '0;
      read_gray       <= '0;
      more_here       <= 1'b0;
      more_after      <= 1'b0;
      fetched         <= 1'b0;
      held            <= '0;
    end else begin
      if (fetch) begin
        fetch_pointer   <= fetch_pointer + 13'd1;
        fetch_gray      <= fetch_gray_next;
        fetch_gray_next <= to_gray(fetch_pointer + 13'd2);
      end
      if (pop) begin
        pop_pointer <= pop_pointer + 13'd1;
        read_gray   <= to_gray(pop_pointer + 13'd1);
      end
      more_here  <= fetch_gray != write_gray_seen;
      more_after <= fetch_gray_next != write_gray_seen;
      fetched    <= fetch;
      held       <= held + 3'(fetch) - 3'(pop);
    end
  end

  // STORAGE
  // Two banks of 2,048 x 36, each four EBR in 2048 x 9 mode, so that the bank
  // select is a single mux after the EBR's output register.
  logic [35:0] low_held;
  logic [35:0] high_held;
  logic [35:0] arrival_data;
  logic        bank_first;
  logic        bank_second;
  logic        flight_first;
  logic        flight_second;

  ecp5_ram #(
    .DEPTH (2048),
    .WIDTH (36)
  ) u_bank_low (
    .write_clock  (write_clock),
    .write_enable (write_accept & ~write_pointer[11]),
    .write_addr   (write_pointer[10:0]),
    .write_data   (write_data),
    .read_clock   (read_clock),
    .read_addr    (fetch_pointer[10:0]),
    .read_data    (low_held)
  );

  ecp5_ram #(
    .DEPTH (2048),
    .WIDTH (36)
  ) u_bank_high (
    .write_clock  (write_clock),
    .write_enable (write_accept & write_pointer[11]),
    .write_addr   (write_pointer[10:0]),
    .write_data   (write_data),
    .read_clock   (read_clock),
    .read_addr    (fetch_pointer[10:0]),
    .read_data    (high_held)
  );

  always_ff @(posedge read_clock) begin
    bank_first  <= fetch_pointer[11];
    bank_second <= bank_first;
  end

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      flight_first  <= 1'b0;
      flight_second <= 1'b0;
    end else begin
      flight_first  <= fetch;
      flight_second <= flight_first;
    end
  end

  assign arrival_data = bank_second ? high_held : low_held;

  // OUTPUT QUEUE
  // The pop reaches every queue entry, so the insert position is prepared a
  // cycle ahead for both outcomes of the pop, and the request only selects.
  logic [35:0] queue [0:3];
  logic [3:0]  queue_valid;          // filled from entry 0 up
  logic [3:0]  valid_after_pop;
  logic [3:0]  insert_here;
  logic [3:0]  next_valid;
  logic [3:0]  insert_if_pop;
  logic [3:0]  insert_if_hold;
  logic [3:0]  insert_if_pop_next;
  logic [3:0]  insert_if_hold_next;
  logic [4:0]  next_padded;

  always_comb begin
    valid_after_pop = pop ? {1'b0, queue_valid[3:1]} : queue_valid;
    insert_here     = pop ? insert_if_pop : insert_if_hold;
    next_valid      = valid_after_pop | insert_here;
    next_padded     = {1'b0, next_valid};
    insert_if_hold_next[0] = flight_first & ~next_padded[0];
    insert_if_pop_next[0]  = flight_first & ~next_padded[1];
    for (int i = 1; i < 4; i++) begin
      insert_if_hold_next[i] = flight_first & ~next_padded[i] & next_padded[i-1];
      insert_if_pop_next[i]  = flight_first & ~next_padded[i+1] & next_padded[i];
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      pop_ready      <= 1'b0;
      insert_if_pop  <= '0;
      insert_if_hold <= '0;
    end else begin
      pop_ready      <= ~pop & next_valid[0];
      insert_if_pop  <= insert_if_pop_next;
      insert_if_hold <= insert_if_hold_next;
    end
  end

`ifndef SYNTHESIS
  always @(posedge read_clock) begin
    if (!read_reset) begin
      pop_in_step: assert (pop_ready == (~read_last & queue_valid[0]))
        else $error("pop_in_step: pop_ready out of step");
      insert_in_step: assert (insert_here == (flight_second ? ~valid_after_pop & {valid_after_pop[2:0], 1'b1} : 4'd0))
        else $error("insert_in_step: insert position out of step");
    end
  end
`endif

  // The queue is cleared with its valid bits so that the read data is never
  // unknown after a reset.
  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      for (int i = 0; i < 4; i++) queue[i] <= '0;
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (insert_here[i]) queue[i] <= arrival_data;
        else if (pop)       queue[i] <= queue[i+1];
      end
      if (insert_here[3]) queue[3] <= arrival_data;
      queue_valid <= next_valid;
    end
  end

  assign read_data  = queue[0];
  assign read_empty = ~queue_valid[0];

  // FRAME-END EVENT
  // The count bits change with the toggle and pass their own synchroniser
  // flops. They are read with the pulse, a cycle after the toggle is seen,
  // by when every bit has settled, and they hold until the next frame end.
  logic       frame_end_seen;
  logic       frame_end_last;

  sync_stages #(.WIDTH(5)) u_frame_end_sync (
    .clk      (read_clock),
    .rst      (read_reset),
    .async_in ({frame_end_held, frame_end_toggle}),
    .sync_out ({frame_end_key, frame_end_seen})
  );

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      frame_end_last  <= 1'b0;
      frame_end_pulse <= 1'b0;
    end else begin
      frame_end_last  <= frame_end_seen;
      frame_end_pulse <= frame_end_seen ^ frame_end_last;
    end
  end

endmodule
