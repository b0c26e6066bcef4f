// XOR of the input bits that a constant mask selects, built of LUT4 cells.
module ecp5_xor_tree #(
  parameter int              WIDTH = 32,
  parameter logic [WIDTH-1:0] MASK = '1,
  parameter bit               INVERT = 1'b0      // XNOR, in the last LUT
) (
  input  logic [WIDTH-1:0] in,
  output logic             out
);

  // Synthesis gets each level as LUT4 instances, because ABC maps a wide XOR
  // by area when it is off the unit's deepest path and gives it up to five
  // levels. Four levels cover 256 inputs.
  localparam int COUNT  = $countones(MASK);
  localparam int GROUPS = (COUNT + 3) / 4;
  localparam int HALVES = (GROUPS + 3) / 4;
  localparam int TOPS   = (HALVES + 3) / 4;

  function automatic int column(input int rank);
    int seen;
    column = -1;
    seen   = 0;
    for (int j = 0; j < WIDTH; j++) begin
      if (MASK[j]) begin
        if (seen == rank) column = j;
        seen++;
      end
    end
  endfunction

  // Above a single LUT only the lowest bit of a level is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4*GROUPS-1:0] leaves;   // selected bits from bit 0, zero above COUNT
  logic [4*HALVES-1:0] groups;
  logic [4*TOPS-1:0]   halves;
  logic [3:0]          tops;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < 4 * GROUPS; k++) begin : g_leaf
    localparam int COLUMN = column(k);
    if (COLUMN >= 0) begin : g_used
      assign leaves[k] = in[COLUMN];
    end else begin : g_unused
      assign leaves[k] = 1'b0;
    end
  end

  for (genvar g = 0; g < 4 * HALVES; g++) begin : g_group
    if (g < GROUPS) begin : g_used
      ecp5_xor4 #(.INVERT(INVERT && GROUPS == 1)) gate (.in(leaves[4*g +: 4]), .out(groups[g]));
    end else begin : g_unused
      assign groups[g] = 1'b0;
    end
  end

  for (genvar h = 0; h < 4 * TOPS; h++) begin : g_half
    if (h < HALVES && GROUPS > 1) begin : g_used
      ecp5_xor4 #(.INVERT(INVERT && HALVES == 1)) gate (.in(groups[4*h +: 4]), .out(halves[h]));
    end else if (h == 0) begin : g_single
      assign halves[h] = groups[0];
    end else begin : g_unused
      assign halves[h] = 1'b0;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_top
    if (t < TOPS && HALVES > 1) begin : g_used
      ecp5_xor4 #(.INVERT(INVERT && TOPS == 1)) gate (.in(halves[4*t +: 4]), .out(tops[t]));
    end else if (t == 0) begin : g_single
      assign tops[t] = halves[0];
    end else begin : g_unused
      assign tops[t] = 1'b0;
    end
  end

  if (TOPS > 1) begin : g_last
    ecp5_xor4 #(.INVERT(INVERT)) gate (.in(tops), .out(out));
  end else begin : g_direct
    assign out = tops[0];
  end

endmodule
