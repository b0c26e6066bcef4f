// Simulation checks at the inputs of one vote bank for the environment that the bank proof assumes.
module vote_bank_checker (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [15:0] tan_value,
  input  logic               vote,
  input  logic [3:0]         row,
  input  logic signed [21:0] base,
  input  logic               read,
  input  logic               clear,
  input  logic [9:0]         access_addr
);

  localparam int ROWS     = 16;
  localparam int QUIET    = 8;
  localparam int TAN_MAX  = 5762;
  localparam int BASE_MIN = 65536 - 16 * 32767 - 15 * 1023;
  localparam int BASE_MAX = 65536 + 16 * 32767 + 15 * 1023;

  // The proof keeps reads and clears QUIET cycles clear of every cycle of a
  // 16-row slot and of the cycle before its row 0. Counted from row 0, a read
  // or clear may come 24 cycles later at the earliest, and row 0 may come 10
  // cycles after a read or clear.
  localparam logic [5:0] ACCESS_GAP = 6'(ROWS + QUIET);
  localparam logic [5:0] START_GAP  = 6'(QUIET + 2);
  localparam logic [5:0] AGE_MAX    = 6'h3f;

  // SLOT AND ACCESS HISTORY
  // A vote on row k shows that its slot began k cycles earlier. Both ages stop
  // at AGE_MAX, which lies beyond every gap, and start there after a reset.
  logic               access;
  logic [5:0]         row_age;
  logic               new_slot;
  logic [5:0]         slot_age;               // cycles since row 0 of the latest slot
  logic [5:0]         access_age;             // cycles since the latest read or clear
  logic [3:1]         recent_access;
  logic [3:1][9:0]    recent_addr;
  logic signed [15:0] tan_previous;
  logic [1:0]         reuse_distance;         // zero when no recent access had this address

  assign access   = read | clear;
  assign row_age  = 6'(row);
  assign new_slot = vote & (slot_age != row_age);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_age      <= AGE_MAX;
      access_age    <= AGE_MAX;
      recent_access <= 3'b000;
    end else begin
      if (vote) begin
        slot_age <= row_age + 6'd1;
      end else if (slot_age != AGE_MAX) begin
        slot_age <= slot_age + 6'd1;
      end
      if (access) begin
        access_age <= 6'd1;
      end else if (access_age != AGE_MAX) begin
        access_age <= access_age + 6'd1;
      end
      recent_access <= {recent_access[2:1], access};
    end
    recent_addr  <= {recent_addr[2:1], access_addr};
    tan_previous <= tan_value;
  end

  always_comb begin
    reuse_distance = 2'd0;
    for (int i = 3; i >= 1; i--) begin
      if (recent_access[i] && (recent_addr[i] == access_addr)) begin
        reuse_distance = 2'(i);
      end
    end
  end

  // CHECKS
  // A slot first seen after a read or clear is checked by slot_after_access,
  // one seen before it by access_after_slot, so that one fault fires one of
  // them. The tan_value rule holds in every cycle, but it is checked only in
  // reset and when the value changes, so that a bad table entry is reported
  // once and not in every cycle.
  always @(posedge clk) begin
    if (rst || (tan_value != tan_previous)) begin
      tan_range: assert ((32'(tan_value) >= -TAN_MAX) && (32'(tan_value) <= TAN_MAX))
        else $error("tan_range: tan_value %0d is beyond %0d", tan_value, TAN_MAX);
    end

    if (!rst && vote) begin
      slot_schedule: assert ((slot_age == row_age) || (slot_age >= row_age + 6'(ROWS)))
        else $error("slot_schedule: row %0d comes %0d cycles after row 0 of the last slot", row, slot_age);

      base_range: assert ((32'(base) >= BASE_MIN) && (32'(base) <= BASE_MAX))
        else $error("base_range: base %0d is outside %0d .. %0d", base, BASE_MIN, BASE_MAX);
    end

    if (!rst && new_slot) begin
      slot_after_access: assert (access_age >= row_age + START_GAP)
        else $error("slot_after_access: row %0d comes %0d cycles after a read or clear", row, access_age);
    end

    if (!rst && access) begin
      access_after_slot: assert ((vote ? row_age : slot_age) >= ACCESS_GAP)
        else $error("access_after_slot: read or clear %0d cycles after row 0 of a slot", vote ? row_age : slot_age);

      address_reuse: assert (reuse_distance == 2'd0)
        else $error("address_reuse: address %0d read or cleared again after %0d cycles", access_addr, reuse_distance);
    end
  end

endmodule
