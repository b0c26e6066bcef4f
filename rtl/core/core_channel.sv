// Core channel of one camera, from the point FIFO to the result crossing.
module core_channel #(
  parameter int VOTE_RD_LATENCY = 9
) (
  input  logic         clk,
  input  logic         rst,

  output logic         fifo_rd_en,       // read request for the next cycle, registered by the FIFO
  input  logic [35:0]  fifo_rd_data,
  input  logic         fifo_empty,
  input  logic         fifo_in_reset,
  input  logic         frame_end_pulse,
  input  logic [3:0]   frame_end_key,    // frame count bits 3:0 of the event, valid with the pulse

  input  logic [161:0] set0_homography,
  input  logic [4:0]   set0_e1,
  input  logic [4:0]   set0_e2,
  input  logic [15:0]  set0_zmin,
  input  logic [15:0]  set0_zmax,
  input  logic [17:0]  set0_peak_threshold,
  input  logic [15:0]  set0_band_half,
  input  logic [15:0]  set0_match_dist,
  input  logic [3:0]   set0_fit_passes,
  input  logic [3:0]   set0_weight_shift,
  input  logic [11:0]  set0_fit_min_points,
  input  logic [3:0]   set0_cell_shift,

  input  logic [161:0] set1_homography,
  input  logic [4:0]   set1_e1,
  input  logic [4:0]   set1_e2,
  input  logic [15:0]  set1_zmin,
  input  logic [15:0]  set1_zmax,
  input  logic [17:0]  set1_peak_threshold,
  input  logic [15:0]  set1_band_half,
  input  logic [15:0]  set1_match_dist,
  input  logic [3:0]   set1_fit_passes,
  input  logic [3:0]   set1_weight_shift,
  input  logic [11:0]  set1_fit_min_points,
  input  logic [3:0]   set1_cell_shift,

  input  logic         res_ready,
  output logic         res_we,
  output logic [4:0]   res_addr,
  output logic [31:0]  res_wdata,
  output logic         res_publish,
  output logic         res_tag,
  output logic         res_lost,

  output logic         busy
);

  localparam logic [1:0] KIND_POINT = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  localparam int DENSE_POINTS = 57600;
  localparam int PUBLISH_LEAD = 933;  // cycles from the latency sample to res_publish

  typedef enum logic [3:0] {
    SWEEP,         // clear the banks after reset
    SWEEP_WAIT,
    SEEK,          // discard entries up to a start-of-frame
    FRAME,         // frame open, one entry per slot
    DRAIN,         // last points through projection and votes
    PEAKS,
    FIT,
    WRITE,
    LOST_DRAIN,
    LOST_SWEEP,
    LOST_WRITE
  } state_t;

  state_t state;

  // RESET COPIES
  // The core reset reaches several thousand flip-flops. Each unit takes it
  // from a register of its own, all released in the same cycle, so that the
  // copies can be placed beside their units. The fitter spreads widest and
  // takes four copies. The keep goes on the process, because read_slang puts
  // a keep on a declaration onto the wire only, and yosys then merges every
  // copy of both channels into one register.
  logic rst_control;
  logic rst_projection;
  logic rst_vote;
  logic rst_peak;
  logic rst_fitter;
  logic rst_fit_band;
  logic rst_fit_datapath;
  logic rst_fit_solver;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_control      <= rst;
    rst_projection   <= rst;
    rst_vote         <= rst;
    rst_peak         <= rst;
    rst_fitter       <= rst;
    rst_fit_band     <= rst;
    rst_fit_datapath <= rst;
    rst_fit_solver   <= rst;
  end

  // FIFO READ
  // One entry per 16-cycle slot, taken in the cycle the FIFO reads it and
  // handled in the next one. The FIFO registers the request, so it is formed
  // a cycle ahead from the slot counter and the state it will be in, and the
  // FIFO reads its head in that cycle unless it is empty or in reset. A read
  // is never followed by another in the next cycle, on either side.
  logic        read_state_next;   // SEEK or FRAME in the next cycle
  logic        read_requested;    // copy of the FIFO's registered request
  logic        taken;
  logic [3:0]  slot_wait;
  logic        entry_valid;
  logic        entry_start;       // entry_valid && entry_kind == KIND_START
  logic [35:0] entry;
  logic [1:0]  entry_kind;
  logic        sweep_done;

  assign read_state_next = state == SEEK || state == FRAME || res_publish
                        || (state == SWEEP_WAIT && sweep_done);
  assign fifo_rd_en      = !rst_control && read_state_next && slot_wait <= 4'd1;
  assign taken           = read_requested && !entry_valid && !fifo_empty && !fifo_in_reset;
  assign entry_kind      = entry[35:34];

  // A start-of-frame entry is flagged as it is taken, because the frame open
  // that it causes enables every settings copy.
  always_ff @(posedge clk) begin
    if (rst_control) begin
      read_requested <= 1'b0;
      slot_wait      <= 4'd0;
      entry_valid    <= 1'b0;
      entry_start    <= 1'b0;
    end else begin
      read_requested <= fifo_rd_en;
      entry_valid    <= taken;
      entry_start    <= taken && fifo_rd_data[35:34] == KIND_START;
      if (taken)                  slot_wait <= 4'd15;
      else if (slot_wait != 4'd0) slot_wait <= slot_wait - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) entry <= fifo_rd_data;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst_control)
      start_in_step: assert (entry_start == (entry_valid && entry_kind == KIND_START))
        else $error("start_in_step: start flag out of step with the entry");
  end
`endif

  // FRAME SETTINGS
  // The set named by the start-of-frame tag is copied once per frame. The
  // commit protocol keeps that set unchanged until the frame is published.
  logic         open_frame;
  logic         open_tag;
  logic [15:0]  open_count;
  logic         frame_tag;
  logic [15:0]  frame_count;
  logic [161:0] homography;
  logic [4:0]   e1;
  logic [4:0]   e2;
  logic [15:0]  zmin;
  logic [15:0]  zmax;
  logic [17:0]  peak_threshold;
  logic [15:0]  band_half;
  logic [15:0]  match_dist;
  logic [3:0]   fit_passes;
  logic [3:0]   weight_shift;
  logic [11:0]  fit_min_points;
  logic [3:0]   cell_shift;

  always_ff @(posedge clk) begin
    if (open_frame) begin
      frame_tag      <= open_tag;
      frame_count    <= open_count;
      homography     <= open_tag ? set1_homography     : set0_homography;
      e1             <= open_tag ? set1_e1             : set0_e1;
      e2             <= open_tag ? set1_e2             : set0_e2;
      zmin           <= open_tag ? set1_zmin           : set0_zmin;
      zmax           <= open_tag ? set1_zmax           : set0_zmax;
      peak_threshold <= open_tag ? set1_peak_threshold : set0_peak_threshold;
      band_half      <= open_tag ? set1_band_half      : set0_band_half;
      match_dist     <= open_tag ? set1_match_dist     : set0_match_dist;
      fit_passes     <= open_tag ? set1_fit_passes     : set0_fit_passes;
      weight_shift   <= open_tag ? set1_weight_shift   : set0_weight_shift;
      fit_min_points <= open_tag ? set1_fit_min_points : set0_fit_min_points;
      cell_shift     <= open_tag ? set1_cell_shift     : set0_cell_shift;
    end
  end

  // PROJECTION
  logic        proj_valid;
  logic        proj_busy;
  logic        pt_valid;
  logic        pt_placed;
  logic        pt_votable;
  logic [15:0] pt_x;
  logic [15:0] pt_z;
  logic [14:0] pt_s;
  logic [9:0]  pt_e;
  logic [7:0]  pt_g;
  // Markers leave the projection in stream order, but the frame control acts
  // on them as they are read, so the marker outputs stay unused here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        marker_valid;
  logic [1:0]  marker_kind;
  logic [33:0] marker_payload;
  /* verilator lint_on UNUSEDSIGNAL */

  projection projection (
    .clk,
    .rst         (rst_projection),
    .in_valid    (proj_valid),
    .in_entry    (entry),
    .homography, .e1, .e2, .zmin, .zmax,
    .out_valid   (pt_valid),
    .out_placed  (pt_placed),
    .out_votable (pt_votable),
    .out_x       (pt_x),
    .out_z       (pt_z),
    .out_s       (pt_s),
    .out_e       (pt_e),
    .out_g       (pt_g),
    .out_marker  (marker_valid),
    .out_kind    (marker_kind),
    .out_payload (marker_payload),
    .busy        (proj_busy)
  );

  // VOTES
  logic        vote_idle;
  logic        cnt_clear;
  logic [31:0] cnt_votes;
  logic [31:0] cnt_out_range;
  logic [31:0] cnt_saturated;
  logic        sweep_start;
  logic        sweep_busy;
  logic        rd_en;
  logic [4:0]  rd_bank;
  logic [9:0]  rd_addr;
  logic [17:0] rd_data;

  vote_engine #(.VOTE_RD_LATENCY(VOTE_RD_LATENCY)) vote_engine (
    .clk           (clk),
    .rst           (rst_vote),
    .pt_valid      (pt_valid && pt_votable),
    .pt_x          (pt_x),
    .pt_z          (pt_z),
    .pt_s          (pt_s),
    .pt_e          (pt_e),
    .pt_g          (pt_g),
    .idle          (vote_idle),
    .cnt_clear     (cnt_clear),
    .cnt_votes     (cnt_votes),
    .cnt_out_range (cnt_out_range),
    .cnt_saturated (cnt_saturated),
    .sweep_start   (sweep_start),
    .sweep_busy    (sweep_busy),
    .rd_en         (rd_en),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data)
  );

  // PEAKS
  logic        peak_start;
  logic        peak_done;
  logic        peak_busy;
  logic [3:0]  cand_valid;
  logic [19:0] cand_heading;
  logic [15:0] cand_curvature;
  logic [23:0] cand_offset;
  logic [71:0] cand_votes;

  peak_engine #(.RD_LATENCY(VOTE_RD_LATENCY)) peak_engine (
    .clk            (clk),
    .rst            (rst_peak),
    .start          (peak_start),
    .peak_threshold (peak_threshold),
    .done           (peak_done),
    .busy           (peak_busy),
    .rd_en          (rd_en),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .cand_valid     (cand_valid),
    .cand_heading   (cand_heading),
    .cand_curvature (cand_curvature),
    .cand_offset    (cand_offset),
    .cand_votes     (cand_votes)
  );

  // FIT
  logic        fit_frame_start;
  logic        fit_start;
  logic        fit_done;
  logic        fit_busy;
  logic        lane_state_clear;
  logic [3:0]  lane_valid;
  logic [3:0]  lane_matched;
  logic [3:0]  lane_refined;
  logic [7:0]  lane_slot;
  logic [43:0] lane_points;
  logic [95:0] lane_c0;
  logic [95:0] lane_c1;
  logic [95:0] lane_c2;

  fitter fitter (
    .clk              (clk),
    .rst              (rst_fitter),
    .rst_band         (rst_fit_band),
    .rst_datapath     (rst_fit_datapath),
    .rst_solver       (rst_fit_solver),
    .frame_start      (fit_frame_start),
    .pt_valid         (pt_valid),
    .pt_placed        (pt_placed),
    .pt_x             (pt_x),
    .pt_z             (pt_z),
    .band_half        (band_half),
    .cell_shift       (cell_shift),
    .zmin             (zmin),
    .fit_start        (fit_start),
    .cand_valid       (cand_valid),
    .cand_heading     (cand_heading),
    .cand_curvature   (cand_curvature),
    .cand_offset      (cand_offset),
    .cand_votes       (cand_votes),
    .match_dist       (match_dist),
    .fit_passes       (fit_passes),
    .weight_shift     (weight_shift),
    .fit_min_points   (fit_min_points),
    .fit_done         (fit_done),
    .busy             (fit_busy),
    .lane_valid       (lane_valid),
    .lane_matched     (lane_matched),
    .lane_refined     (lane_refined),
    .lane_slot        (lane_slot),
    .lane_points      (lane_points),
    .lane_c0          (lane_c0),
    .lane_c1          (lane_c1),
    .lane_c2          (lane_c2),
    .lane_state_clear (lane_state_clear)
  );

  // FRAME COUNTERS
  logic [31:0] points;
  logic [31:0] placed;
  logic [31:0] voted;
  logic [17:0] dropped;

  always_ff @(posedge clk) begin
    if (open_frame) begin
      points <= '0;
      placed <= '0;
      voted  <= '0;
    end else begin
      if (state == FRAME && entry_valid && entry_kind == KIND_POINT) points <= points + 32'd1;
      if (pt_valid && pt_placed)                                     placed <= placed + 32'd1;
      if (pt_valid && pt_votable)                                    voted  <= voted + 32'd1;
    end
  end

  // LATENCY
  // Frame-end events wait in a queue until the end-of-frame entry of their
  // frame is read, since the core reads no entry while it finishes the frame
  // before. Each event carries the low bits of its frame count. Events of
  // frames older than the open one were left by aborted frames and are
  // dropped. After an event finds the queue full, no event is kept until the
  // FIFO has been empty, because a frame that lost its event could otherwise
  // take that of a frame sixteen counts later.
  //
  // The head is compared with the open frame count a cycle ahead, out of the
  // LUT RAM into registers, to keep the read and the compare off the
  // pointer's own path. So every decision waits a cycle after the head moves,
  // its slot is written or a frame opens. The end-of-frame entry leaves a
  // request that is served within a few cycles, long before the result is
  // written.
  localparam int EVENT_SLOTS = 8;

  logic [31:0] cycle;
  logic [35:0] event_queue [EVENT_SLOTS];   // frame-end time, frame count bits 3:0
  logic [3:0]  event_write;                  // slot index and wrap bit
  logic [3:0]  event_read;
  logic        event_push;
  logic        event_pop;
  logic        event_overflow;
  logic        event_empty;
  logic        event_full;
  logic [3:0]  head_age;                     // open frame count minus the head's
  logic        head_present;                 // queue not empty, a cycle late
  logic        head_was_older;               // head of an older frame, a cycle late
  logic        head_was_match;               // head of the open frame, a cycle late
  logic        head_moved;                   // the head moved or a frame opened
  logic        head_written;                 // or a push wrote the head's slot
  logic        head_settled;                 // the late flags show the present head
  logic        head_older;
  logic        head_match;
  logic        count_known;                  // a frame has opened since reset
  logic        event_wanted;                 // end-of-frame read, its event not yet found
  logic [31:0] latency_base;
  logic        latency_known;
  logic        take_frame_end;

  assign take_frame_end = state == FRAME && entry_valid && entry_kind == KIND_END;
  assign event_empty    = event_write == event_read;
  assign event_full     = event_write == {~event_read[3], event_read[2:0]};
  assign event_push     = frame_end_pulse && !event_full && !event_overflow;
  assign head_age       = frame_count[3:0] - event_queue[event_read[2:0]][3:0];
  assign head_settled   = !head_moved && !head_written;
  assign head_older     = count_known && head_settled && head_present && head_was_older;
  assign head_match     = head_settled && head_present && head_was_match;
  assign event_pop      = head_older || (event_wanted && head_match);

  always_ff @(posedge clk) begin
    if (event_push) event_queue[event_write[2:0]] <= {cycle - 32'(PUBLISH_LEAD), frame_end_key};
    head_present   <= !event_empty;
    head_was_older <= head_age != 4'd0 && !head_age[3];
    head_was_match <= head_age == 4'd0;
    if (event_wanted && head_match) latency_base <= event_queue[event_read[2:0]][35:4];
  end

  always_ff @(posedge clk) begin
    if (rst_control) begin
      cycle          <= '0;
      event_write    <= '0;
      event_read     <= '0;
      event_overflow <= 1'b0;
      head_moved     <= 1'b1;
      head_written   <= 1'b0;
      count_known    <= 1'b0;
      event_wanted   <= 1'b0;
      latency_known  <= 1'b0;
    end else begin
      cycle <= cycle + 32'd1;
      if (open_frame) count_known <= 1'b1;

      if (fifo_in_reset) begin
        event_write    <= '0;
        event_read     <= '0;
        event_overflow <= 1'b0;
      end else begin
        if (event_push)                          event_write <= event_write + 4'd1;
        if (event_pop)                           event_read  <= event_read + 4'd1;
        if (frame_end_pulse && event_full)       event_overflow <= 1'b1;
        else if (fifo_empty)                     event_overflow <= 1'b0;
      end
      head_moved   <= event_pop || fifo_in_reset || open_frame;
      head_written <= event_push && event_write[2:0] == event_read[2:0];

      if (take_frame_end) begin
        event_wanted  <= 1'b1;
        latency_known <= 1'b0;
      end else if (event_wanted && head_settled && !head_older) begin
        event_wanted  <= 1'b0;
        latency_known <= head_match;
      end
    end
  end

  // FRAME CONTROL
  logic        fifo_reset_seen;   // FIFO unit reset since the frame opened
  logic        pending_open;      // start-of-frame that ended the lost frame
  logic        pending_tag;
  logic [15:0] pending_count;
  logic        lost_sync;
  logic [4:0]  quiet;             // cycles since the projection emptied
  logic        quiet_full;        // quiet == 31
  logic [2:0]  settle;
  logic        drained;
  logic        write_start;
  logic        write_requested;
  logic        write_busy;

  assign open_frame = (state == SEEK && entry_start)
                   || (state == LOST_WRITE && res_publish && pending_open);
  assign open_tag   = state == SEEK ? entry[17]     : pending_tag;
  assign open_count = state == SEEK ? entry[33:18]  : pending_count;

  // The fitter and the vote engine get the last point from the projection, so
  // after it has been empty for a while only vote_idle is left to wait for.
  // The full count is flagged as it is reached, which keeps the counter's
  // compare off the state logic.
  always_ff @(posedge clk) begin
    if (rst_control || proj_busy || proj_valid) quiet <= '0;
    else if (quiet != 5'd31)            quiet <= quiet + 5'd1;
    quiet_full <= !(rst_control || proj_busy || proj_valid) && quiet[4:1] == 4'b1111;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst_control)
      quiet_in_step: assert (quiet_full == (quiet == 5'd31))
        else $error("quiet_in_step: quiet flag out of step with the count");
  end
`endif

  assign drained    = quiet_full && !proj_busy && !proj_valid && vote_idle;
  assign sweep_done = settle == 3'd0 && !sweep_busy && vote_idle;

  always_ff @(posedge clk) begin
    if (rst_control || open_frame)  fifo_reset_seen <= 1'b0;
    if (!rst_control && fifo_in_reset) fifo_reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_control) begin
      state            <= SWEEP;
      proj_valid       <= 1'b0;
      sweep_start      <= 1'b0;
      cnt_clear        <= 1'b0;
      peak_start       <= 1'b0;
      fit_start        <= 1'b0;
      fit_frame_start  <= 1'b0;
      lane_state_clear <= 1'b0;
      write_start      <= 1'b0;
      write_requested  <= 1'b0;
      pending_open     <= 1'b0;
      lost_sync        <= 1'b0;
      settle           <= '0;
    end else begin
      proj_valid       <= 1'b0;
      sweep_start      <= 1'b0;
      cnt_clear        <= 1'b0;
      peak_start       <= 1'b0;
      fit_start        <= 1'b0;
      fit_frame_start  <= 1'b0;
      lane_state_clear <= 1'b0;
      write_start      <= 1'b0;

      if (open_frame) begin
        cnt_clear       <= 1'b1;
        fit_frame_start <= 1'b1;
        pending_open    <= 1'b0;
      end

      case (state)
        SWEEP: begin
          sweep_start <= 1'b1;
          settle      <= 3'd7;
          state       <= SWEEP_WAIT;
        end

        SWEEP_WAIT: begin
          if (settle != 3'd0) settle <= settle - 3'd1;
          else if (sweep_done) state <= SEEK;
        end

        SEEK: begin
          if (entry_start) begin
            proj_valid <= 1'b1;
            state      <= FRAME;
          end
        end

        FRAME: begin
          if (entry_valid) begin
            proj_valid <= 1'b1;
            case (entry_kind)
              KIND_END: state <= DRAIN;
              KIND_START: begin
                pending_open  <= 1'b1;
                pending_tag   <= entry[17];
                pending_count <= entry[33:18];
                lost_sync     <= 1'b0;
                state         <= LOST_DRAIN;
              end
              KIND_ABORT: begin
                lost_sync <= entry[17:16] == 2'd0;
                state     <= LOST_DRAIN;
              end
              default: ;
            endcase
          end else if (fifo_reset_seen) begin
            lost_sync <= 1'b0;
            state     <= LOST_DRAIN;
          end
        end

        DRAIN: begin
          if (drained) begin
            peak_start <= 1'b1;
            state      <= PEAKS;
          end
        end

        PEAKS: begin
          if (peak_done) begin
            fit_start <= 1'b1;
            state     <= FIT;
          end
        end

        FIT: begin
          if (fit_done) state <= WRITE;
        end

        WRITE: begin
          if (res_ready && !write_requested) begin
            write_start     <= 1'b1;
            write_requested <= 1'b1;
          end
          if (res_publish) begin
            write_requested <= 1'b0;
            state           <= SEEK;
          end
        end

        LOST_DRAIN: begin
          if (drained) begin
            sweep_start      <= 1'b1;
            lane_state_clear <= 1'b1;
            settle           <= 3'd7;
            state            <= LOST_SWEEP;
          end
        end

        LOST_SWEEP: begin
          if (settle != 3'd0) settle <= settle - 3'd1;
          else if (sweep_done) state <= LOST_WRITE;
        end

        LOST_WRITE: begin
          if (res_ready && !write_requested) begin
            write_start     <= 1'b1;
            write_requested <= 1'b1;
          end
          if (res_publish) begin
            write_requested <= 1'b0;
            if (pending_open) state <= FRAME;
            else              state <= SEEK;
          end
        end

        default: state <= SWEEP;
      endcase

      // A FIFO unit reset also removes the frame behind a pending start.
      if (fifo_in_reset) pending_open <= 1'b0;
    end
  end

  assign busy = state != SEEK || peak_busy || fit_busy;

  // RESULT BLOCK
  // One word goes to the bank every 32 cycles, the time that the CRC takes to
  // shift it in. The publication cycle is known when the latency word is
  // formed, so the frame-end time is recorded PUBLISH_LEAD cycles early.
  logic        write_lost;
  logic [32:0] word_select;   // one-hot word in forming, bit 32 publishes
  logic [4:0]  word_index;
  logic [1:0]  lane;
  logic [2:0]  field;
  logic [4:0]  next_bit;      // bit of res_wdata for the CRC in the next cycle
  logic        word_step;     // res_wdata takes the next word
  logic [31:0] header_front;         // words 0 to 4
  logic [31:0] header_back;          // words 5 to 7, 28 and 29
  logic [31:0] lane_word;
  logic        lane_selected;
  logic [7:0]  flags;
  logic [31:0] elapsed;
  logic [31:0] latency;

  assign write_lost = state == LOST_WRITE;

  always_ff @(posedge clk) begin
    if (take_frame_end) dropped <= entry[17:0];
    elapsed <= cycle - latency_base;
    latency <= latency_known ? elapsed : 32'hFFFF_FFFF;

    flags <= '0;
    if (write_lost) begin
      flags[0] <= 1'b1;
      flags[1] <= lost_sync;
    end else begin
      flags[2] <= dropped != 18'd0;
      flags[3] <= points > 32'(DENSE_POINTS);
      flags[4] <= cnt_out_range != 32'd0;
      flags[5] <= cnt_saturated != 32'd0;
    end
  end

  // WORD SEQUENCE
  // word_select moves on as res_wdata takes the word, at the end of each slot.
  // word_low follows it through words 0 to 31 and word_lane through the lane
  // words 8 to 27, so that neither the write enable nor the lane fields need a
  // wide OR. The first slot is two cycles, enough to form word 0.
  logic word_low;
  logic word_lane;

  always_ff @(posedge clk) begin
    if (rst_control) begin
      write_busy  <= 1'b0;
      word_select <= '0;
      word_low    <= 1'b0;
      word_lane   <= 1'b0;
      word_step   <= 1'b0;
      res_we      <= 1'b0;
      res_publish <= 1'b0;
      res_lost    <= 1'b0;
      res_tag     <= 1'b0;
    end else begin
      word_step   <= write_busy && next_bit == 5'd31;
      res_we      <= word_step && word_low;
      res_publish <= write_busy && word_select[32];
      if (write_start) begin
        write_busy  <= 1'b1;
        word_select <= 33'd1;
        word_low    <= 1'b1;
        word_lane   <= 1'b0;
        res_tag     <= frame_tag;
        res_lost    <= write_lost;
      end else if (word_select[32]) begin
        write_busy  <= 1'b0;
        word_select <= '0;
      end else if (word_step) begin
        word_select <= word_select << 1;
        word_low    <= word_low && !word_select[31];
        word_lane   <= (word_lane && !word_select[27]) || word_select[7];
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst_control)
      low_in_step: assert (word_low == (|word_select[31:0]) && word_lane == (|word_select[27:8]))
        else $error("low_in_step: word_low or word_lane out of step with the word number");
  end
`endif

  always_ff @(posedge clk) begin
    if (write_start)     next_bit <= 5'd31;
    else if (write_busy) next_bit <= next_bit + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      word_index <= '0;
      lane       <= '0;
      field      <= '0;
    end else if (word_step) begin
      word_index <= word_index + 5'd1;
      if (word_lane) begin
        field <= field == 3'd4 ? 3'd0 : field + 3'd1;
        if (field == 3'd4) lane <= lane + 2'd1;
      end
    end
  end

  // LANE FIELDS
  logic        pick_valid;
  logic        pick_refined;
  logic        pick_matched;
  logic [10:0] pick_points;
  logic [4:0]  pick_heading;
  logic [3:0]  pick_curvature;
  logic [5:0]  pick_offset;
  logic [1:0]  pick_slot;
  logic [17:0] pick_votes;
  logic [23:0] pick_c0;
  logic [23:0] pick_c1;
  logic [23:0] pick_c2;

  always_ff @(posedge clk) begin
    pick_valid     <= lane_valid[lane];
    pick_refined   <= lane_refined[lane];
    pick_matched   <= lane_matched[lane];
    pick_points    <= lane_points[lane*11 +: 11];
    pick_heading   <= cand_heading[lane*5 +: 5];
    pick_curvature <= cand_curvature[lane*4 +: 4];
    pick_offset    <= cand_offset[lane*6 +: 6];
    pick_slot      <= lane_slot[lane*2 +: 2];
    pick_votes     <= cand_votes[lane*18 +: 18];
    pick_c0        <= lane_c0[lane*24 +: 24];
    pick_c1        <= lane_c1[lane*24 +: 24];
    pick_c2        <= lane_c2[lane*24 +: 24];
  end

  // RESULT CRC
  // Reflected CRC-32C over words 0 to 30, bit 0 of each word first.
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h82F6_3B78;

  logic [31:0] crc;
  logic        crc_run;       // res_wdata holds one of words 0 to 30
  logic [7:0]  crc_byte;      // byte of res_wdata, bit 0 in this cycle
  logic [7:0]  first_byte;
  logic        crc_feedback;
  logic [31:0] crc_next;
  logic [31:0] crc_final;

  // A byte of the word is loaded every eight cycles and shifted, because a
  // 32-way bit select maps to five LUT levels and became the worst path at
  // speed 7. Byte 0 is taken from the word as it goes into res_wdata.
  assign first_byte = lane_selected ? lane_word[7:0] : header_front[7:0] | header_back[7:0];

  always_ff @(posedge clk) begin
    if (word_step)                   crc_byte <= first_byte;
    else if (next_bit[2:0] == 3'd0)  crc_byte <= res_wdata[8*next_bit[4:3] +: 8];
    else                             crc_byte <= crc_byte >> 1;
  end

  assign crc_feedback = crc[0] ^ crc_byte[0];
  assign crc_next     = (crc >> 1) ^ (CRC_POLYNOMIAL & {32{crc_feedback}});

  always_ff @(posedge clk) begin
    if (rst_control)    crc_run <= 1'b0;
    else if (word_step) crc_run <= word_low && !word_select[31];

    if (write_start)  crc <= '1;
    else if (crc_run) crc <= crc_next;
  end

  // Word 31 is loaded at the edge that takes bit 31 of word 30 into the
  // register, so it is formed from the step of that bit.
  assign crc_final = ~crc_next;

  // WORD CONTENTS
  // The header words are selected in two halves, which the data register
  // combines. A lost frame carries words 0, 1 and 3 only.
  always_ff @(posedge clk) begin
    lane_selected <= word_lane && !write_lost && pick_valid;

    header_front <= ({32{word_select[0]}} & {15'd0, frame_tag, frame_count})
                  | ({32{word_select[1]}} & {24'd0, flags})
                  | ({32{word_select[3]}} & points);
    header_back  <= '0;
    if (!write_lost) begin
      header_front <= ({32{word_select[0]}} & {15'd0, frame_tag, frame_count})
                    | ({32{word_select[1]}} & {24'd0, flags})
                    | ({32{word_select[2]}} & latency)
                    | ({32{word_select[3]}} & points)
                    | ({32{word_select[4]}} & {14'd0, dropped});
      header_back  <= ({32{word_select[5]}}  & cnt_votes)
                    | ({32{word_select[6]}}  & cnt_out_range)
                    | ({32{word_select[7]}}  & cnt_saturated)
                    | ({32{word_select[28]}} & placed)
                    | ({32{word_select[29]}} & voted);
    end

    case (field)
      3'd0:    lane_word <= {1'b0, pick_refined ? pick_points : 11'd0, pick_heading, pick_curvature,
                             pick_offset, pick_matched ? pick_slot : 2'd0, pick_refined, pick_matched, 1'b1};
      3'd1:    lane_word <= {14'd0, pick_votes};
      3'd2:    lane_word <= 32'($signed(pick_c0));
      3'd3:    lane_word <= 32'($signed(pick_c1));
      default: lane_word <= 32'($signed(pick_c2));
    endcase

    if (word_step) begin
      res_addr  <= word_index;
      res_wdata <= lane_selected ? lane_word
                 : header_front | header_back | ({32{word_select[31]}} & crc_final);
    end
  end

`ifndef SYNTHESIS
  // CRC AND LATENCY CHECKS
  function automatic logic [31:0] crc_of_word(input logic [31:0] start, input logic [31:0] word);
    crc_of_word = start ^ word;
    for (int n = 0; n < 32; n++)
      crc_of_word = crc_of_word[0] ? (crc_of_word >> 1) ^ CRC_POLYNOMIAL : crc_of_word >> 1;
  endfunction

  logic [31:0] crc_reference;     // of the words written so far
  logic [31:0] latency_written;

  always @(posedge clk) begin
    if (write_start)                      crc_reference <= '1;
    else if (res_we && res_addr != 5'd31) crc_reference <= crc_of_word(crc_reference, res_wdata);
    if (res_we && res_addr == 5'd2)       latency_written <= res_wdata;

    if (!rst_control && res_we && res_addr == 5'd31)
      crc_in_step: assert (res_wdata == ~crc_reference)
        else $error("crc_in_step: word 31 %h differs from the CRC of the words written %h", res_wdata, ~crc_reference);

    if (!rst_control && write_start)
      event_served: assert (!event_wanted)
        else $error("event_served: the result write starts before the frame-end event was looked up");

    if (!rst_control && res_publish && !res_lost && latency_known)
      latency_exact: assert (latency_written == cycle - latency_base - 32'(PUBLISH_LEAD))
        else $error("latency_exact: LATENCY %0d at a publication %0d cycles after the frame-end event",
                    latency_written, cycle - latency_base - 32'(PUBLISH_LEAD));
  end
`endif

`ifndef SYNTHESIS
  // SETTINGS CROSSING CHECK
  core_settings_checker u_settings_check (
    .clk           (clk),
    .rst           (rst),
    .start_read    (taken && fifo_rd_data[35:34] == KIND_START),
    .start_tag     (fifo_rd_data[17]),
    .start_dropped (fifo_in_reset),
    .copy          (open_frame),
    .copy_tag      (open_tag),
    .publish       (res_publish),
    .publish_tag   (res_tag),
    .publish_lost  (res_lost),
    .set0          ({set0_homography, set0_e1, set0_e2, set0_zmin, set0_zmax, set0_peak_threshold,
                     set0_band_half, set0_match_dist, set0_fit_passes, set0_weight_shift,
                     set0_fit_min_points, set0_cell_shift}),
    .set1          ({set1_homography, set1_e1, set1_e2, set1_zmin, set1_zmax, set1_peak_threshold,
                     set1_band_half, set1_match_dist, set1_fit_passes, set1_weight_shift,
                     set1_fit_min_points, set1_cell_shift})
  );
`endif

endmodule
