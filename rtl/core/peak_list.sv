// Candidate list of the peak engine, four peaks merged by offset and published in descending order of votes.
module peak_list (
  input  logic            clk,
  input  logic            rst,

  input  logic            clear,
  input  logic            peak_valid,      // registered by the engine, scan order
  input  logic [4:0]      peak_heading,
  input  logic [3:0]      peak_curvature,
  input  logic [5:0]      peak_offset,
  input  logic [17:0]     peak_votes,
  input  logic            prune,           // after the last peak has been applied

  output logic [3:0]      cand_valid,      // three cycles after prune
  output logic [4*5-1:0]  cand_heading,
  output logic [4*4-1:0]  cand_curvature,
  output logic [4*6-1:0]  cand_offset,
  output logic [4*18-1:0] cand_votes
);

  localparam int ENTRIES = 4;
  localparam int SPACING = 6;              // offset bins

  // Entries stay in their slots and carry their place in the list order, so a
  // new peak is written into one slot and nothing moves. The ports take the
  // slots in list order once the scan is over.
  //
  // A peak is compared with the slots in one cycle and applied in the next,
  // so that a peak may follow the previous one directly (offset 63 of one
  // curvature row, then offset 0 of the next). The newer peak is then also
  // compared with the older one, and its flags are corrected for the slot
  // that the older peak takes and the slots it clears.

  // SLOTS
  logic [ENTRIES-1:0]       slot_valid;
  logic [ENTRIES-1:0][1:0]  slot_place;    // position in the list order
  logic [ENTRIES-1:0][4:0]  slot_heading;
  logic [ENTRIES-1:0][3:0]  slot_curvature;
  logic [ENTRIES-1:0][5:0]  slot_offset;
  logic [ENTRIES-1:0][17:0] slot_votes;
  logic [ENTRIES-1:0][5:0]  slot_low;      // offset window
  logic [ENTRIES-1:0][6:0]  slot_high;

  // Each entry carries its offset window, so the incoming peak needs two
  // parallel compares and no subtraction.
  function automatic logic in_window(input logic [5:0] offset, input logic [5:0] low, input logic [6:0] high);
    return offset >= low && 7'(offset) <= high;
  endfunction

  // PEAK BEING APPLIED
  logic               hold_valid;
  logic [4:0]         hold_heading;
  logic [3:0]         hold_curvature;
  logic [5:0]         hold_offset;
  logic [17:0]        hold_votes;
  logic [5:0]         hold_low;
  logic [6:0]         hold_high;
  logic [ENTRIES-1:0] hold_near;           // valid slot within SPACING offset bins
  logic [ENTRIES-1:0] hold_ge;             // valid slot with at least as many votes

  // PLACEMENT
  // Kept entries keep their order, and the held peak goes after every kept
  // entry with at least as many votes. With four entries kept the last one
  // falls off, or the peak itself when it is not stronger. The slot that the
  // peak would take is found without apply, which selects only at the end,
  // because the flags of the next peak depend on it in the same cycle.
  logic                            discard;
  logic                            apply;
  logic [ENTRIES-1:0]              keep;
  logic                            full;
  logic [2:0]                      peak_place;
  logic [ENTRIES-1:0]              target;     // the slot the peak takes when applied
  logic [ENTRIES-1:0]              write;
  logic [ENTRIES-1:0][1:0]         next_place;

  always_comb begin
    discard    = |(hold_near & hold_ge);
    keep       = slot_valid & ~hold_near;
    full       = &keep;
    peak_place = 3'd0;
    for (int j = 0; j < ENTRIES; j++) begin
      peak_place = peak_place + 3'(keep[j] & hold_ge[j]);
    end
  end

  assign apply = hold_valid & ~discard & ~(&(keep & hold_ge));

  always_comb begin
    logic [ENTRIES-1:0] free_before;

    free_before = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (full) target[j] = slot_place[j] == 2'd3;
      else      target[j] = ~keep[j] & ~(|free_before);
      free_before[j] = ~keep[j];
    end
  end

  assign write = {ENTRIES{apply}} & target;

  // The place of the entry that falls off wraps to 0, but that slot is written
  always_comb begin
    logic [1:0] ahead;

    for (int j = 0; j < ENTRIES; j++) begin
      ahead = hold_ge[j] ? 2'd0 : 2'd1;
      for (int m = 0; m < ENTRIES; m++) begin
        if (m != j) begin
          ahead = ahead + 2'(keep[m] && slot_place[m] < slot_place[j]);
        end
      end
      next_place[j] = target[j] ? 2'(peak_place) : ahead;
    end
  end

  // COMPARISON OF THE INCOMING PEAK
  logic [ENTRIES-1:0] slot_near;
  logic [ENTRIES-1:0] slot_ge;
  logic               held_near;
  logic               held_ge;
  logic [ENTRIES-1:0] next_near;
  logic [ENTRIES-1:0] next_ge;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      slot_near[j] = slot_valid[j] & in_window(peak_offset, slot_low[j], slot_high[j]);
      slot_ge[j]   = slot_valid[j] & (slot_votes[j] >= peak_votes);
    end
    held_near = in_window(peak_offset, hold_low, hold_high);
    held_ge   = hold_votes >= peak_votes;

    // Flags against the slots as they stand once the held peak is applied
    for (int j = 0; j < ENTRIES; j++) begin
      if (!apply) begin
        next_near[j] = slot_near[j];
        next_ge[j]   = slot_ge[j];
      end else if (target[j]) begin
        next_near[j] = held_near;
        next_ge[j]   = held_ge;
      end else begin
        next_near[j] = keep[j] & slot_near[j];
        next_ge[j]   = keep[j] & slot_ge[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= peak_valid;
    end
    hold_heading   <= peak_heading;
    hold_curvature <= peak_curvature;
    hold_offset    <= peak_offset;
    hold_votes     <= peak_votes;
    hold_low       <= peak_offset >= 6'(SPACING) ? peak_offset - 6'(SPACING) : 6'd0;
    hold_high      <= 7'(peak_offset) + 7'(SPACING);
    hold_near      <= next_near;
    hold_ge        <= next_ge;
  end

  // UPDATE
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      slot_valid <= '0;
    end else if (apply) begin
      slot_valid <= keep | target;
    end

    if (apply) begin
      slot_place <= next_place;
    end

    for (int j = 0; j < ENTRIES; j++) begin
      if (write[j]) begin
        slot_heading[j]   <= hold_heading;
        slot_curvature[j] <= hold_curvature;
        slot_offset[j]    <= hold_offset;
        slot_votes[j]     <= hold_votes;
        slot_low[j]       <= hold_low;
        slot_high[j]      <= hold_high;
      end
    end
  end

  // PRUNE AND PUBLISH
  // An entry below a sixteenth of the first one's votes is dropped. Those are
  // the tail of the order, so the remaining places stay 0 .. n - 1.
  logic                             prune_1;
  logic                             prune_2;
  logic [17:0]                      first_votes;
  logic [ENTRIES-1:0]               retained;
  logic [ENTRIES*ENTRIES-1:0]       ordered;     // slot j at place i, bit i * ENTRIES + j
  logic [ENTRIES-1:0][4:0]          out_heading;
  logic [ENTRIES-1:0][3:0]          out_curvature;
  logic [ENTRIES-1:0][5:0]          out_offset;
  logic [ENTRIES-1:0][17:0]         out_votes;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        ordered[i*ENTRIES+j] = slot_valid[j] && slot_place[j] == 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prune_1    <= 1'b0;
      prune_2    <= 1'b0;
      cand_valid <= '0;
    end else begin
      prune_1 <= prune;
      prune_2 <= prune_1;
      if (prune_2) begin
        for (int i = 0; i < ENTRIES; i++) begin
          cand_valid[i] <= |(ordered[i*ENTRIES +: ENTRIES] & retained);
        end
      end
    end

    first_votes <= '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (ordered[j]) begin
        first_votes <= slot_votes[j];
      end
      retained[j] <= {slot_votes[j], 4'b0000} >= 22'(first_votes);
    end

    if (prune_2) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (ordered[i*ENTRIES+j]) begin
            out_heading[i]   <= slot_heading[j];
            out_curvature[i] <= slot_curvature[j];
            out_offset[i]    <= slot_offset[j];
            out_votes[i]     <= slot_votes[j];
          end
        end
      end
    end
  end

  assign cand_heading   = out_heading;
  assign cand_curvature = out_curvature;
  assign cand_offset    = out_offset;
  assign cand_votes     = out_votes;

endmodule
