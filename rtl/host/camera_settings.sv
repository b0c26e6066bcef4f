// Settings shadow of one camera, its two committed sets and the commit control.
module camera_settings (
  input  logic         clk,
  input  logic         rst,

  input  logic         write_strobe,
  input  logic [4:0]   write_offset,
  input  logic [31:0]  write_data,
  input  logic [4:0]   read_offset,
  output logic [31:0]  read_data,

  input  logic         commit_request,
  input  logic         bus_idle,
  input  logic         published,
  input  logic         published_tag,
  output logic         busy,

  // The commit control does not look at the loss flag or at LOST results
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         camera_lost,
  input  logic         published_lost,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [98:0]  set0_capture,       // STRIPE word, thresholds and geometry of each set
  output logic [98:0]  set1_capture,
  output logic         set_tag,

  output logic [161:0] set0_homography,
  output logic [4:0]   set0_e1,
  output logic [4:0]   set0_e2,
  output logic [15:0]  set0_zmin,
  output logic [15:0]  set0_zmax,
  output logic [17:0]  set0_peak_threshold,
  output logic [15:0]  set0_band_half,
  output logic [15:0]  set0_match_dist,
  output logic [3:0]   set0_fit_passes,
  output logic [3:0]   set0_weight_shift,
  output logic [11:0]  set0_fit_min_points,
  output logic [3:0]   set0_cell_shift,

  output logic [161:0] set1_homography,
  output logic [4:0]   set1_e1,
  output logic [4:0]   set1_e2,
  output logic [15:0]  set1_zmin,
  output logic [15:0]  set1_zmax,
  output logic [17:0]  set1_peak_threshold,
  output logic [15:0]  set1_band_half,
  output logic [15:0]  set1_match_dist,
  output logic [3:0]   set1_fit_passes,
  output logic [3:0]   set1_weight_shift,
  output logic [11:0]  set1_fit_min_points,
  output logic [3:0]   set1_cell_shift
);

  localparam int WORDS        = 18;
  localparam int CORE_WIDTH   = 278;
  localparam int CAMERA_WIDTH = 99;

  // WORD LAYOUT
  function automatic logic [31:0] word_mask(input int offset);
    case (offset)
      0:       word_mask = 32'h07ff_07ff;   // active width, height
      1:       word_mask = 32'h0fff_0fff;   // line length, frame lines
      2:       word_mask = 32'h01ff_0fff;   // MAG_MIN, LUMA_MIN, STRIPE_ALL
      12:      word_mask = 32'h0000_1f1f;   // e1, e2
      13:      word_mask = 32'hffff_ffff;   // ZMIN, ZMAX
      14:      word_mask = 32'h0003_ffff;   // PEAK_THRESHOLD
      15:      word_mask = 32'hffff_ffff;   // BAND_HALF, MATCH_DIST
      16:      word_mask = 32'h0f0f_ffff;   // FIT_PASSES, WEIGHT_SHIFT, FIT_MIN_POINTS, CELL_SHIFT
      17:      word_mask = 32'hffff_ffff;   // STRIPE_BASE, STRIPE_SLOPE
      default: word_mask = 32'h0003_ffff;   // h11 .. h33
    endcase
  endfunction

  function automatic logic [31:0] word_reset(input int offset);
    case (offset)
      0:       word_reset = {16'd720, 16'd1280};
      1:       word_reset = {16'd750, 16'd1650};
      2:       word_reset = {16'd128, 16'd200};
      13:      word_reset = {16'd15360, 16'hf400};   // ZMIN -3072
      14:      word_reset = 32'd40;
      15:      word_reset = {16'd256, 16'd205};
      16:      word_reset = {4'd0, 4'd11, 4'd0, 12'd16, 4'd2, 4'd8};
      default: word_reset = 32'd0;
    endcase
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [CORE_WIDTH-1:0] core_fields(input logic [WORDS-1:0][31:0] words);
    core_fields = {words[16][27:24], words[16][19:8], words[16][7:4], words[16][3:0],
                   words[15][31:16], words[15][15:0], words[14][17:0],
                   words[13][31:16], words[13][15:0], words[12][12:8], words[12][4:0],
                   words[11][17:0], words[10][17:0], words[9][17:0], words[8][17:0],
                   words[7][17:0], words[6][17:0], words[5][17:0], words[4][17:0], words[3][17:0]};
  endfunction

  function automatic logic [CAMERA_WIDTH-1:0] camera_fields(input logic [WORDS-1:0][31:0] words);
    camera_fields = {words[17][31:16], words[17][15:0],
                     words[2][24], words[2][23:16], words[2][11:0],
                     words[1][27:16], words[1][11:0], words[0][26:16], words[0][10:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [WORDS-1:0][31:0] shadow_reset();
    for (int i = 0; i < WORDS; i++) shadow_reset[i] = word_reset(i);
  endfunction

  // SHADOW
  logic [WORDS-1:0][31:0] shadow;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      if (rst)                                    shadow[i] <= word_reset(i);
      else if (write_strobe && write_offset == 5'(i)) shadow[i] <= write_data & word_mask(i);
    end
  end

  assign read_data = (read_offset < 5'(WORDS)) ? shadow[read_offset] : 32'd0;

  // COMMIT CONTROL
  // The copy waits for CS_N high, so a settings burst is never split by it.
  // A commit also waits while the camera is flagged lost. Frames that were
  // complete in the FIFO when the camera stopped are still published as
  // results, and the set that the commit writes can be theirs until a result
  // with the current tag is out.
  logic pending;
  logic complete;
  logic toggle_next;
  logic start;
  logic issued_tag;

  assign start      = pending && complete && bus_idle && !toggle_next;
  assign issued_tag = set_tag ^ toggle_next;
  assign busy       = pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending     <= 1'b0;
      complete    <= 1'b1;
      toggle_next <= 1'b0;
      set_tag     <= 1'b0;
    end else begin
      pending     <= commit_request || (pending && !start);
      toggle_next <= start;
      if (toggle_next) set_tag <= ~set_tag;

      if (start)                                          complete <= 1'b0;
      else if (published && published_tag == issued_tag) complete <= 1'b1;
    end
  end

  // COMMITTED SETS
  // The capture fields are kept per set like the core fields, so the tag
  // alone decides which fields a frame takes. A commit writes only the set
  // that no capture can be taking.
  logic [CORE_WIDTH-1:0]   set0;
  logic [CORE_WIDTH-1:0]   set1;
  logic [CAMERA_WIDTH-1:0] camera0;
  logic [CAMERA_WIDTH-1:0] camera1;

  always_ff @(posedge clk) begin
    if (rst) begin
      set0    <= core_fields(shadow_reset());
      set1    <= core_fields(shadow_reset());
      camera0 <= camera_fields(shadow_reset());
      camera1 <= camera_fields(shadow_reset());
    end else if (start) begin
      if (set_tag) begin
        set0    <= core_fields(shadow);
        camera0 <= camera_fields(shadow);
      end else begin
        set1    <= core_fields(shadow);
        camera1 <= camera_fields(shadow);
      end
    end
  end

  assign set0_capture = camera0;
  assign set1_capture = camera1;

  assign {set0_cell_shift, set0_fit_min_points, set0_weight_shift, set0_fit_passes,
          set0_match_dist, set0_band_half, set0_peak_threshold,
          set0_zmax, set0_zmin, set0_e2, set0_e1, set0_homography} = set0;

  assign {set1_cell_shift, set1_fit_min_points, set1_weight_shift, set1_fit_passes,
          set1_match_dist, set1_band_half, set1_peak_threshold,
          set1_zmax, set1_zmin, set1_e2, set1_e1, set1_homography} = set1;

endmodule
