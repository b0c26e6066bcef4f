// Robust lane fitter of one camera: band test, point store, matching, IRLS passes and lane state.
module fitter #(
  parameter TABLE_DIR = "rtl/tables"
) (
  input  logic               clk,
  input  logic               rst,                // copies of one reset, released together
  input  logic               rst_band,
  input  logic               rst_datapath,
  input  logic               rst_solver,

  // BAND PHASE
  input  logic               frame_start,
  input  logic               pt_valid,
  input  logic               pt_placed,
  input  logic signed [15:0] pt_x,
  input  logic signed [15:0] pt_z,
  input  logic [15:0]        band_half,
  input  logic [3:0]         cell_shift,
  input  logic signed [15:0] zmin,

  // FIT PHASE
  input  logic               fit_start,
  input  logic [3:0]         cand_valid,
  input  logic [4*5-1:0]     cand_heading,
  input  logic [4*4-1:0]     cand_curvature,
  input  logic [4*6-1:0]     cand_offset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*18-1:0]    cand_votes,         // published by the core, not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]        match_dist,
  input  logic [3:0]         fit_passes,
  input  logic [3:0]         weight_shift,
  input  logic [11:0]        fit_min_points,
  output logic               fit_done,
  output logic               busy,
  output logic [3:0]         lane_valid,
  output logic [3:0]         lane_matched,
  output logic [3:0]         lane_refined,
  output logic [4*2-1:0]     lane_slot,
  output logic [4*11-1:0]    lane_points,
  output logic [4*24-1:0]    lane_c0,
  output logic [4*24-1:0]    lane_c1,
  output logic [4*24-1:0]    lane_c2,

  input  logic               lane_state_clear
);

  // LANE STATE
  logic [3:0]         state_valid;
  logic signed [23:0] state_c0 [0:3];
  logic signed [23:0] state_c1 [0:3];
  logic signed [23:0] state_c2 [0:3];

  // RESULTS
  logic signed [23:0] result_c0 [0:3];
  logic signed [23:0] result_c1 [0:3];
  logic signed [23:0] result_c2 [0:3];
  logic [1:0]         result_slot [0:3];
  logic [10:0]        result_points [0:3];

  for (genvar i = 0; i < 4; i++) begin : g_ports
    assign lane_slot[2*i +: 2]    = result_slot[i];
    assign lane_points[11*i +: 11] = result_points[i];
    assign lane_c0[24*i +: 24]     = result_c0[i];
    assign lane_c1[24*i +: 24]     = result_c1[i];
    assign lane_c2[24*i +: 24]     = result_c2[i];
  end

  // SETTINGS
  // The settings come from the frame's settings block, which may be placed far
  // away, and are steady from the frame start to the publication. They are
  // copied here so that the long nets end in registers and not in the
  // compares and shifters. The fit start is registered for the same reason.
  logic [15:0]        band_half_held;
  logic [3:0]         cell_shift_held;
  logic signed [15:0] zmin_held;
  logic [15:0]        match_dist_held;
  logic [3:0]         fit_passes_held;
  logic [3:0]         weight_shift_held;
  logic [11:0]        fit_min_points_held;
  logic               fit_request;

  always_ff @(posedge clk) begin
    band_half_held      <= band_half;
    cell_shift_held     <= cell_shift;
    zmin_held           <= zmin;
    match_dist_held     <= match_dist;
    fit_passes_held     <= fit_passes;
    weight_shift_held   <= weight_shift;
    fit_min_points_held <= fit_min_points;
  end

  always_ff @(posedge clk) begin
    if (rst) fit_request <= 1'b0;
    else     fit_request <= fit_start;
  end

  // POINT PIPELINE
  logic               path_valid;
  logic               path_accumulate;
  logic [5:0]         path_tag;
  logic signed [15:0] path_x;
  logic signed [9:0]  path_z;
  logic signed [23:0] path_c0, path_c1, path_c2;

  logic               band_valid;
  logic               band_hit;
  logic [5:0]         band_tag;
  logic [5:0]         band_next_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]         band_later_tag;     // only the row of eight cells is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] band_x;
  logic signed [9:0]  band_z;
  logic               sum_clear;
  logic               sums_busy;
  logic signed [18:0] sum_s0;
  logic signed [26:0] sum_s1;
  logic signed [34:0] sum_s2;
  logic signed [42:0] sum_s3;
  logic signed [50:0] sum_s4;
  logic signed [33:0] sum_t0;
  logic signed [41:0] sum_t1;
  logic signed [49:0] sum_t2;
  logic [10:0]        sum_n;
  logic signed [9:0]  sum_near;           // read by the assertions only
  logic               sum_far;
  logic signed [10:0] reach_limit;        // ((ZMIN + 32) >>> 6) + 128

  logic               mac_enable;
  logic signed [17:0] mac_a, mac_b;
  logic signed [35:0] mac_product;

  fit_datapath #(.TABLE_DIR(TABLE_DIR)) datapath (
    .clk            (clk),
    .rst            (rst_datapath),
    .in_valid       (path_valid),
    .in_accumulate  (path_accumulate),
    .in_tag         (path_tag),
    .in_x           (path_x),
    .in_z           (path_z),
    .in_c0          (path_c0),
    .in_c1          (path_c1),
    .in_c2          (path_c2),
    .band_half      (band_half_held),
    .weight_shift   (weight_shift_held),
    .band_valid     (band_valid),
    .band_hit       (band_hit),
    .band_tag       (band_tag),
    .band_next_tag  (band_next_tag),
    .band_later_tag (band_later_tag),
    .band_x         (band_x),
    .band_z         (band_z),
    .sum_clear      (sum_clear),
    .reach_limit    (reach_limit),
    .busy           (sums_busy),
    .sum_s0         (sum_s0),
    .sum_s1         (sum_s1),
    .sum_s2         (sum_s2),
    .sum_s3         (sum_s3),
    .sum_s4         (sum_s4),
    .sum_t0         (sum_t0),
    .sum_t1         (sum_t1),
    .sum_t2         (sum_t2),
    .sum_n          (sum_n),
    .sum_near       (sum_near),
    .sum_far        (sum_far),
    .mac_enable     (mac_enable),
    .mac_a          (mac_a),
    .mac_b          (mac_b),
    .mac_product    (mac_product)
  );

  // SOLVER
  logic               solve_start;
  logic               solve_done;
  logic               solve_ok;
  logic               solve_finishing;
  logic               solve_finish_ok;
  logic signed [23:0] solve_c0, solve_c1, solve_c2;

  fit_solver solver (
    .clk         (clk),
    .rst         (rst_solver),
    .start       (solve_start),
    .s0          (sum_s0),
    .s1          (sum_s1),
    .s2          (sum_s2),
    .s3          (sum_s3),
    .s4          (sum_s4),
    .t0          (sum_t0),
    .t1          (sum_t1),
    .t2          (sum_t2),
    .mac_enable  (mac_enable),
    .mac_a       (mac_a),
    .mac_b       (mac_b),
    .mac_product (mac_product),
    .done        (solve_done),
    .ok          (solve_ok),
    .finishing   (solve_finishing),
    .finish_ok   (solve_finish_ok),
    .c0          (solve_c0),
    .c1          (solve_c1),
    .c2          (solve_c2)
  );

  typedef enum logic [3:0] {
    IDLE, MATCH, SELECT, PASS, STREAM, SETTLE, SOLVE, SOLVING, ADOPT, STORE, FINISH
  } state_t;

  state_t state;

  // BAND POINT
  // A placed point is tested against the four lanes in four cycles, one lane
  // per cycle through the point pipeline, starting two cycles after it
  // arrives so that its Z cell is ready. Lane, cell and point travel with the
  // test.
  logic               fitting;            // state != IDLE
  logic               matching;           // state == MATCH
  logic signed [15:0] point_x;
  logic signed [9:0]  point_z;
  logic [3:0]         point_cell;
  logic               band_start;
  logic               band_wait;
  logic               band_issue;
  logic [1:0]         band_lane;
  logic [4:0]         band_timer;

  logic signed [16:0] z_rounded;
  logic signed [16:0] z_offset;
  logic signed [16:0] cell_steps;

  assign z_rounded  = 17'(pt_z) + 17'sd32;

  always_ff @(posedge clk) begin
    if (pt_valid && pt_placed && !fitting) begin
      point_x  <= pt_x;
      point_z  <= 10'(z_rounded >>> 6);
      z_offset <= 17'(pt_z) - 17'(zmin_held);
    end
  end

  always_ff @(posedge clk) begin
    cell_steps <= z_offset >>> cell_shift_held;
    if (cell_steps[16])           point_cell <= 4'd0;
    else if (|cell_steps[15:4])   point_cell <= 4'd15;
    else                          point_cell <= cell_steps[3:0];
  end

  always_ff @(posedge clk) begin
    if (rst_band) begin
      band_start <= 1'b0;
      band_wait  <= 1'b0;
      band_issue <= 1'b0;
      band_lane  <= '0;
      band_timer <= '0;
    end else begin
      band_start <= pt_valid && pt_placed && !fitting;
      band_wait  <= band_start;
      if (band_wait) begin
        band_issue <= 1'b1;
        band_lane  <= '0;
      end else if (band_issue) begin
        band_lane <= band_lane + 2'd1;
        if (band_lane == 2'd3) band_issue <= 1'b0;
      end
      if (pt_valid && pt_placed && !fitting) band_timer <= 5'd22;
      else if (band_timer != '0)             band_timer <= band_timer - 5'd1;
    end
  end

  // BAND COMMIT
  // A band result is checked against its cell and band counts in the next
  // cycle and committed in the one after, from registers that drive the
  // spread-out counts, cell flags and point store directly. The used flag of
  // the cell is read ahead in two steps, the row of eight flags two cycles
  // early and the flag one cycle early, to keep its 64-way select off the
  // count register. Lanes of one point use different cells and bands, and a
  // band comes back no sooner than the next point 16 cycles later, so no
  // bypass is needed.
  logic [10:0]        band_count [0:3];
  logic [3:0]         band_filled;      // band_count != 0, kept apart for the stream start
  logic [6:0]         cell_count [0:63];
  logic [63:0]        cell_used;
  logic [7:0]         cell_row;         // used flags of the next tag's eight cells
  logic               check_hit;
  logic [5:0]         check_cell;
  logic [6:0]         check_count;
  logic [9:0]         check_index;
  logic               cell_known;
  logic signed [15:0] check_x;
  logic signed [9:0]  check_z;
  logic               check_commit;
  logic               commit;
  logic [3:0]         commit_band;
  logic [1:0]         commit_store;     // bands 0 and 1, bands 2 and 3
  logic [5:0]         commit_cell;
  logic [6:0]         commit_count;
  logic [10:0]        commit_address;
  logic [25:0]        commit_entry;

  always_ff @(posedge clk) begin
    if (rst_band) check_hit <= 1'b0;
    else          check_hit <= band_valid && band_hit && state_valid[band_tag[5:4]];
    check_cell  <= band_tag;
    cell_row    <= cell_used[8*band_later_tag[5:3] +: 8];
    cell_known  <= cell_row[band_next_tag[2:0]];
    check_count <= cell_known ? cell_count[band_tag] : 7'd0;
    check_index <= 10'(band_count[band_tag[5:4]]);
    check_x     <= band_x;
    check_z     <= band_z;
  end

  assign check_commit = check_hit && !check_count[6];

  always_ff @(posedge clk) begin
    if (rst_band) begin
      commit       <= 1'b0;
      commit_band  <= '0;
      commit_store <= '0;
    end else begin
      commit       <= check_commit;
      commit_band  <= check_commit ? 4'd1 << check_cell[5:4] : '0;
      commit_store <= check_commit ? 2'd1 << check_cell[5] : '0;
    end
    commit_cell    <= check_cell;
    commit_count   <= check_count + 7'd1;
    commit_address <= {check_cell[4], check_index};
    commit_entry   <= {check_x, check_z};
  end

  always_ff @(posedge clk) begin
    if (commit) cell_count[commit_cell] <= commit_count;
  end

  // The frame clear reaches every count and cell flag, so it is registered
  // beside them. It comes a cycle after the frame opens, which is safe because
  // the first point of the frame reaches the band test some 60 cycles later.
  logic band_clear;

  always_ff @(posedge clk) begin
    band_clear <= rst_band || frame_start;
  end

`ifndef SYNTHESIS
  logic cell_known_direct;

  always @(posedge clk) begin
    cell_known_direct <= cell_used[band_next_tag];
    if (!rst_band && band_valid)
      known_in_step: assert (cell_known == cell_known_direct)
        else $error("known_in_step: cell flag read ahead differs from the flag at the band result");
  end

  always @(posedge clk) begin
    if (!rst_band)
      clear_apart: assert (!((frame_start || band_clear) && (check_hit || commit)))
        else $error("clear_apart: a band result met the frame clear");
  end
`endif

  always_ff @(posedge clk) begin
    if (band_clear) begin
      cell_used   <= '0;
      band_filled <= '0;
      for (int l = 0; l < 4; l++) band_count[l] <= '0;
    end else begin
      if (commit) cell_used[commit_cell] <= 1'b1;
      band_filled <= band_filled | commit_band;
      for (int l = 0; l < 4; l++)
        if (commit_band[l]) band_count[l] <= band_count[l] + 11'd1;
    end
  end

  // POINT STORE
  // Band l keeps its points at 1024 l + index, 64 at most in each Z cell.
  // Bands 0 and 1 and bands 2 and 3 are separate RAMs, so that the bank
  // multiplexer follows the EBR's output register. The write takes a register
  // stage of its own, because the RAMs can lie far from the counts that the
  // commit drives, and the store is read only in a fit.
  logic [1:0]  store_write;
  logic [10:0] store_write_address;
  logic [25:0] store_write_entry;
  logic [11:0] store_read_address;
  logic [25:0] store_held_low, store_held_high;
  logic [25:0] store_read_held;

  always_ff @(posedge clk) begin
    if (rst_band) store_write <= '0;
    else          store_write <= commit_store;
    store_write_address <= commit_address;
    store_write_entry   <= commit_entry;
  end

  ecp5_ram #(
    .DEPTH (2048),
    .WIDTH (26)
  ) u_store_low (
    .write_clock  (clk),
    .write_enable (store_write[0]),
    .write_addr   (store_write_address),
    .write_data   (store_write_entry),
    .read_clock   (clk),
    .read_addr    (store_read_address[10:0]),
    .read_data    (store_held_low)
  );

  ecp5_ram #(
    .DEPTH (2048),
    .WIDTH (26)
  ) u_store_high (
    .write_clock  (clk),
    .write_enable (store_write[1]),
    .write_addr   (store_write_address),
    .write_data   (store_write_entry),
    .read_clock   (clk),
    .read_addr    (store_read_address[10:0]),
    .read_data    (store_held_high)
  );

  // The band of a pass is fixed, so its upper bit can select the held word
  assign store_read_held = store_read_address[11] ? store_held_high : store_held_low;

  // CANDIDATE
  logic [15:0] heading_tan [0:31];

  initial $readmemh({TABLE_DIR, "/heading_tan.hex"}, heading_tan);

  logic [1:0]         candidate;
  logic [4:0]         heading;
  logic [3:0]         curvature;
  logic [5:0]         offset_bin;
  logic signed [23:0] coarse_c0, coarse_c1, coarse_c2;
  logic signed [23:0] coarse_next_c0, coarse_next_c1, coarse_next_c2;

  // The candidate is steady during matching. Its bins are registered in the
  // first matching cycle and its coarse lane in the second.
  always_ff @(posedge clk) begin
    case (candidate)
      2'd0:    {heading, curvature, offset_bin} <= {cand_heading[4:0],   cand_curvature[3:0],   cand_offset[5:0]};
      2'd1:    {heading, curvature, offset_bin} <= {cand_heading[9:5],   cand_curvature[7:4],   cand_offset[11:6]};
      2'd2:    {heading, curvature, offset_bin} <= {cand_heading[14:10], cand_curvature[11:8],  cand_offset[17:12]};
      default: {heading, curvature, offset_bin} <= {cand_heading[19:15], cand_curvature[15:12], cand_offset[23:18]};
    endcase
  end

  assign coarse_next_c0 = 24'({offset_bin, 7'd0}) - 24'sd4032;
  assign coarse_next_c1 = 24'($signed(heading_tan[heading])) <<< 2;
  assign coarse_next_c2 = 24'($signed({1'b0, curvature, 1'b0}) - 6'sd15) <<< 11;

  always_ff @(posedge clk) begin
    coarse_c0 <= coarse_next_c0;
    coarse_c1 <= coarse_next_c1;
    coarse_c2 <= coarse_next_c2;
  end

  // LANE SELECTION
  // One multiplexer serves the band test, the matching and the start of a fit.
  logic [1:0]         lane_select;
  logic signed [23:0] selected_c0, selected_c1, selected_c2;

  assign selected_c0 = state_c0[lane_select];
  assign selected_c1 = state_c1[lane_select];
  assign selected_c2 = state_c2[lane_select];

  // MATCHING
  // Lanes are visited in index order and only a strictly smaller distance
  // replaces the best one, so a tie goes to the lowest index. Lane k is
  // fetched in matching cycle 2k + 1, and its comparison is registered
  // before the best lane is updated. Both distance compares take the sign of
  // a difference, because ABC maps the relational operators into a deeper
  // cone than one carry chain.
  logic [3:0]         lane_used;
  logic [3:0]         match_lane;
  logic               fetching;                   // match_lane < 7
  logic [1:0]         fetch_next;
  logic               match_found;
  logic [1:0]         match_best;
  logic [24:0]        match_best_distance;
  logic signed [24:0] distance_up, distance_down;
  logic [24:0]        distance;
  logic               eligible;
  logic               fetch_valid;
  logic               fetch_eligible;
  logic [1:0]         fetch_lane;
  logic signed [23:0] match_c0;
  logic               probe_valid;
  logic               probe_eligible;
  logic [1:0]         probe_lane;
  logic [24:0]        probe_distance;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0]        best_margin;                // only the signs are used
  logic [25:0]        limit_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               closer_valid;
  logic               closer;
  logic               closer_within;
  logic [1:0]         closer_lane;
  logic [24:0]        closer_distance;
  logic               match_best_within;
  logic               matched;

  assign distance_up   = 25'(coarse_c0) - 25'(match_c0);
  assign distance_down = 25'(match_c0) - 25'(coarse_c0);
  assign distance      = distance_up[24] ? distance_down : distance_up;
  assign fetch_next    = 2'(match_lane >> 1);
  assign eligible      = state_valid[fetch_next] && !lane_used[fetch_next];
  assign best_margin   = 26'(probe_distance) - 26'(match_best_distance);
  assign limit_margin  = 26'(match_dist_held) - 26'(probe_distance);

  always_ff @(posedge clk) begin
    fetch_valid     <= state == MATCH && match_lane[0] && match_lane <= 4'd7;
    fetch_eligible  <= eligible;
    fetch_lane      <= fetch_next;
    match_c0        <= selected_c0;
    probe_valid     <= fetch_valid;
    probe_eligible  <= fetch_eligible;
    probe_lane      <= fetch_lane;
    probe_distance  <= distance;
    closer_valid    <= probe_valid && probe_eligible;
    closer          <= !match_found || best_margin[25];
    closer_within   <= !limit_margin[25];
    closer_lane     <= probe_lane;
    closer_distance <= probe_distance;
  end

  // FIT CONTROL
  logic [1:0]         slot;
  logic [3:0]         pass_count;
  logic [3:0]         pass_limit;                 // min(FIT_PASSES, 8)
  logic               last_pass;                  // the pass now solving is the last one
  logic               no_passes;
  logic               few_points;
  logic               far_points;                 // nearest weighted point beyond the reach
  logic               curved;                     // abs(solve_c2) > 2^18
  logic               solve_accepted;
  logic               solve_accept;               // solve_done && solve_accepted, registered
  logic               solve_reject;               // solve_done && !solve_accepted, registered
  logic signed [23:0] estimate_c0, estimate_c1, estimate_c2;
  logic               refined;
  logic [10:0]        refined_points;
  logic [10:0]        stream_index;
  logic [10:0]        stream_left;
  logic               stream_more;
  logic               stream_start;
  logic               stream_read;
  logic [3:0]         storing;                    // one bit per candidate
  logic [3:0]         candidate_bit;
  logic [1:0]         stream_pipe;

  assign candidate_bit = 4'd1 << candidate;

  // The estimate, result and lane state loads are decided a cycle ahead, so
  // their wide enables come straight from registers
  localparam logic [1:0] FROM_LANE     = 2'd0;
  localparam logic [1:0] FROM_COARSE   = 2'd1;
  localparam logic [1:0] FROM_SOLUTION = 2'd2;
  localparam logic [1:0] FROM_ZERO     = 2'd3;

  logic       estimate_enable;
  logic [1:0] estimate_source;
  logic       publish;
  logic       match_now;

  assign match_now = cand_valid[candidate] && match_found && match_best_within;

  // The settings are steady during a fit and sum_n is steady from SETTLE on,
  // so their comparisons are taken a cycle early to keep them off the state
  // logic. The pass count changes only on leaving ADOPT, so the test for the
  // last pass in ADOPT is taken from the count before it.
  always_ff @(posedge clk) begin
    pass_limit  <= (fit_passes_held > 4'd8) ? 4'd8 : fit_passes_held;
    last_pass   <= pass_count + 4'd1 == pass_limit;
    no_passes   <= fit_passes_held == '0;
    few_points  <= 12'(sum_n) < fit_min_points_held;
    reach_limit <= 11'((17'(zmin_held) + 17'sd32) >>> 6) + 11'sd128;
    far_points  <= sum_far;
  end

  // The solver loads c2 a cycle before it raises done, so the curvature limit
  // is registered from its output and is ready with done. Both compares take
  // the sign of a difference, as the distance compares do.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] bend_over, bend_under;               // only the signs are used
  /* verilator lint_on UNUSEDSIGNAL */

  assign bend_over  = 25'sd262144 - 25'(solve_c2);
  assign bend_under = 25'(solve_c2) + 25'sd262144;

  always_ff @(posedge clk) begin
    curved <= bend_over[24] || bend_under[24];
  end

  assign solve_accepted = solve_ok && !curved;

  // The verdict is registered from the solver's last state, in which c2 and
  // its failure flag are final, so that SOLVING leaves on a local register
  // and not on done, which comes from the solver's side of the unit.
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_accept <= 1'b0;
      solve_reject <= 1'b0;
    end else begin
      solve_accept <= solve_finishing && solve_finish_ok && !(bend_over[24] || bend_under[24]);
      solve_reject <= solve_finishing && !(solve_finish_ok && !(bend_over[24] || bend_under[24]));
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_enable) begin
      case (estimate_source)
        FROM_LANE: begin
          estimate_c0 <= selected_c0;
          estimate_c1 <= selected_c1;
          estimate_c2 <= selected_c2;
        end
        FROM_COARSE: begin
          estimate_c0 <= coarse_c0;
          estimate_c1 <= coarse_c1;
          estimate_c2 <= coarse_c2;
        end
        FROM_SOLUTION: begin
          estimate_c0 <= solve_c0;
          estimate_c1 <= solve_c1;
          estimate_c2 <= solve_c2;
        end
        default: begin
          estimate_c0 <= '0;
          estimate_c1 <= '0;
          estimate_c2 <= '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) stream_pipe <= '0;
    else     stream_pipe <= {stream_pipe[0], stream_read};
  end

  // The stream counter runs from its own start strobe, not from the state
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_more <= 1'b0;
    end else if (stream_start) begin
      stream_index <= '0;
      stream_left  <= band_count[slot];
      stream_more  <= band_filled[slot];
    end else if (stream_more) begin
      stream_index <= stream_index + 11'd1;
      stream_left  <= stream_left - 11'd1;
      stream_more  <= stream_left != 11'd1;
    end
  end

  assign stream_read        = stream_more;
  assign store_read_address = {slot, 10'(stream_index)};

  // The state and the strobes are reset. The registers that each state loads
  // are kept out of the reset, so that the reset reaches none of their enables.
  // Whether the state has left IDLE is also kept as a flag of its own
  // (fitting), because the band point, the lane selection and the clears at a
  // fit request all depend on it. MATCH has its own flag (matching) for the
  // lane selection.
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      fitting         <= 1'b0;
      matching        <= 1'b0;
      estimate_enable <= 1'b0;
      publish         <= 1'b0;
      stream_start    <= 1'b0;
      storing         <= '0;
      fit_done        <= 1'b0;
      sum_clear       <= 1'b0;
      solve_start     <= 1'b0;
    end else begin
      fit_done        <= 1'b0;
      sum_clear       <= 1'b0;
      solve_start     <= 1'b0;
      stream_start    <= 1'b0;
      storing         <= '0;
      estimate_enable <= 1'b0;
      publish         <= 1'b0;

      case (state)
        IDLE: begin
          estimate_enable <= 1'b1;
          if (fit_request) begin
            state      <= MATCH;
            fitting    <= 1'b1;
            matching   <= 1'b1;
          end
        end

        MATCH: begin
          if (match_lane == 4'd11) begin
            estimate_enable <= 1'b1;
            state           <= SELECT;
            matching        <= 1'b0;
          end
        end

        SELECT: begin
          if (matched && !no_passes) begin
            state <= PASS;
          end else begin
            storing <= candidate_bit;
            state   <= STORE;
          end
        end

        PASS: begin
          sum_clear    <= 1'b1;
          stream_start <= 1'b1;
          state        <= STREAM;
        end

        STREAM: if (!stream_start && !stream_more) state <= SETTLE;

        // No band test starts in a fit, and a fit reaches SETTLE at least 15
        // cycles after it starts, so only the stream and the sums are waited for.
        SETTLE: if (stream_pipe == '0 && !sums_busy) state <= SOLVE;

        SOLVE: begin
          if (few_points || far_points) begin
            storing <= candidate_bit;
            state   <= STORE;
          end else begin
            solve_start <= 1'b1;
            state       <= SOLVING;
          end
        end

        SOLVING: begin
          if (solve_accept) begin
            estimate_enable <= 1'b1;
            state           <= ADOPT;
          end else if (solve_reject) begin
            storing <= candidate_bit;
            state   <= STORE;
          end
        end

        // The new estimate is loaded in this cycle
        ADOPT: begin
          if (last_pass) begin
            storing <= candidate_bit;
            state   <= STORE;
          end else begin
            state <= PASS;
          end
        end

        STORE: begin
          publish <= candidate == 2'd3;
          if (candidate == 2'd3) state <= FINISH;
          else                   state <= MATCH;
          matching <= candidate != 2'd3;
        end

        FINISH: begin
          fit_done   <= 1'b1;
          state      <= IDLE;
          fitting    <= 1'b0;
        end

        default: begin
          state      <= IDLE;
          fitting    <= 1'b0;
          matching   <= 1'b0;
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  logic signed [16:0] zmin_rounded;

  assign zmin_rounded = (17'(zmin_held) + 17'sd32) >>> 6;

  always @(posedge clk) begin
    if (!rst && state == SOLVE)
      far_in_step: assert (far_points == (sum_n != '0 && 17'(sum_near) - zmin_rounded > 17'sd128))
        else $error("far_in_step: reach flag differs from the nearest weighted point");
    if (!rst)
      verdict_in_step: assert (solve_accept == (solve_done && solve_accepted) && solve_reject == (solve_done && !solve_accepted))
        else $error("verdict_in_step: registered verdict differs from the solver's done, ok and c2");
    if (!rst && solve_done && solve_ok)
      curved_in_step: assert (curved == (solve_c2 > 24'sd262144 || solve_c2 < -24'sd262144))
        else $error("curved_in_step: curvature flag differs from the solved c2");
  end

  always @(posedge clk) begin
    if (!rst)
      fitting_in_step: assert (fitting == (state != IDLE))
        else $error("fitting_in_step: fitting flag out of step with the state");
    if (!rst)
      matching_in_step: assert (matching == (state == MATCH))
        else $error("matching_in_step: matching flag out of step with the state");
  end
`endif

  always_ff @(posedge clk) begin
    if (!fitting) begin
      estimate_source <= FROM_LANE;
      if (fit_request) begin
        candidate   <= '0;
        match_lane  <= '0;
        fetching    <= 1'b1;
        match_found <= 1'b0;
      end
    end

    case (state)
      MATCH: begin
        if (closer_valid && closer) begin
          match_found         <= 1'b1;
          match_best          <= closer_lane;
          match_best_distance <= closer_distance;
          match_best_within   <= closer_within;
        end
        match_lane <= match_lane + 4'd1;
        fetching   <= match_lane < 4'd6;
        if (match_lane == 4'd11) begin
          matched <= match_now;
          if (match_now)                   estimate_source <= FROM_LANE;
          else if (cand_valid[candidate]) estimate_source <= FROM_COARSE;
          else                            estimate_source <= FROM_ZERO;
        end
      end

      SELECT: begin
        refined        <= 1'b0;
        refined_points <= '0;
        pass_count     <= '0;
      end

      // The solution is loaded only when the state moves on to ADOPT, so the
      // source can be set before the solver's verdict
      SOLVING: estimate_source <= FROM_SOLUTION;

      ADOPT: begin
        refined        <= 1'b1;
        refined_points <= sum_n;
        pass_count     <= pass_count + 4'd1;
      end

      STORE: begin
        match_lane  <= '0;
        fetching    <= 1'b1;
        match_found <= 1'b0;
        candidate   <= candidate + 2'd1;
      end

      default: ;
    endcase
  end

  // LANE TAKEN
  // SELECT is known a cycle ahead, so the lane flags and the slot are loaded
  // from a register and not from the state decode.
  logic selecting;

  always_ff @(posedge clk) begin
    if (rst) selecting <= 1'b0;
    else     selecting <= state == MATCH && match_lane == 4'd11;
  end

  always_ff @(posedge clk) begin
    if (!fitting && fit_request)       lane_used <= '0;
    else if (selecting && matched)     lane_used[match_best] <= 1'b1;
    if (selecting) slot <= matched ? match_best : 2'd0;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && fitting)
      fetch_in_step: assert (fetching == (match_lane < 4'd7))
        else $error("fetch_in_step: fetch flag out of step with the matching count");
  end

  always @(posedge clk) begin
    if (!rst)
      select_in_step: assert (selecting == (state == SELECT))
        else $error("select_in_step: selecting out of step with the state");
  end
`endif

  // RESULTS OF A CANDIDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid   <= '0;
      lane_matched <= '0;
      lane_refined <= '0;
      for (int i = 0; i < 4; i++) begin
        result_slot[i]   <= '0;
        result_points[i] <= '0;
        result_c0[i]     <= '0;
        result_c1[i]     <= '0;
        result_c2[i]     <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (storing[i]) begin
          lane_valid[i]    <= cand_valid[i];
          lane_matched[i]  <= matched;
          lane_refined[i]  <= refined;
          result_slot[i]   <= slot;
          result_points[i] <= refined_points;
          result_c0[i]     <= estimate_c0;
          result_c1[i]     <= estimate_c1;
          result_c2[i]     <= estimate_c2;
        end
      end
    end
  end

  // LANE STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst || lane_state_clear) begin
      state_valid <= '0;
    end else if (publish) begin
      state_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        state_c0[i] <= '0;
        state_c1[i] <= '0;
        state_c2[i] <= '0;
      end
    end else if (publish) begin
      for (int i = 0; i < 4; i++) begin
        state_c0[i] <= result_c0[i];
        state_c1[i] <= result_c1[i];
        state_c2[i] <= result_c2[i];
      end
    end
  end

  // PIPELINE INPUT
  // Outside a fit the estimate registers carry the lane of the next band test
  // cycle. In a fit the selection follows the matching, then rests on its result.
  always_ff @(posedge clk) begin
    if (rst)
      lane_select <= 2'd0;
    else if (!fitting && band_issue)
      lane_select <= band_lane + 2'd2;
    else if (!fitting)
      lane_select <= {1'b0, band_wait};
    else if (matching)
      lane_select <= fetching ? match_lane[2:1] : match_best;
    else if (state == STORE)
      lane_select <= 2'd0;
  end

  assign path_valid      = band_issue || stream_pipe[1];
  assign path_accumulate = !band_issue;
  assign path_tag        = {band_lane, point_cell};
  assign path_x          = band_issue ? point_x : store_read_held[25:10];
  assign path_z          = band_issue ? point_z : store_read_held[9:0];
  assign path_c0         = estimate_c0;
  assign path_c1         = estimate_c1;
  assign path_c2         = estimate_c2;

  assign busy = fitting || band_timer != '0;

endmodule
