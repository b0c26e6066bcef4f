// Vote and peak engines under the core channel's frame order, for the bank input checks.
`timescale 1ns / 1ps

`ifndef TABLE_DIR
`define TABLE_DIR "rtl/tables"
`endif

module vote_checks_tb;

  localparam int LATENCY = 9;
  localparam int TIMEOUT = 50000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // ENGINES
  logic               pt_valid    = 1'b0;
  logic signed [15:0] pt_x        = '0;
  logic signed [15:0] pt_z        = '0;
  logic signed [14:0] pt_s        = '0;
  logic [9:0]         pt_e        = '0;
  logic signed [7:0]  pt_g        = '0;
  logic               sweep_start = 1'b0;
  logic               peak_start  = 1'b0;
  logic               idle;
  logic               sweep_busy;
  logic [31:0]        cnt_votes;
  logic [31:0]        cnt_out_range;
  logic [31:0]        cnt_saturated;
  logic               rd_en;
  logic [4:0]         rd_bank;
  logic [9:0]         rd_addr;
  logic [17:0]        rd_data;
  logic               peak_done;
  logic               peak_busy;
  logic [3:0]         cand_valid;
  logic [19:0]        cand_heading;
  logic [15:0]        cand_curvature;
  logic [23:0]        cand_offset;
  logic [71:0]        cand_votes;

  vote_engine #(
    .VOTE_RD_LATENCY (LATENCY),
    .TABLE_DIR       (`TABLE_DIR)
  ) u_vote (
    .clk           (clk),
    .rst           (rst),
    .pt_valid      (pt_valid),
    .pt_x          (pt_x),
    .pt_z          (pt_z),
    .pt_s          (pt_s),
    .pt_e          (pt_e),
    .pt_g          (pt_g),
    .idle          (idle),
    .cnt_clear     (1'b0),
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

  peak_engine #(.RD_LATENCY(LATENCY)) u_peak (
    .clk            (clk),
    .rst            (rst),
    .start          (peak_start),
    .peak_threshold (18'd2),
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

  // POINTS
  // A new point is offered in every cycle, so that the engine alone spaces
  // the slots. Most points lie near the vehicle and fall in the offset range,
  // a quarter repeat one point to build a peak, and a quarter take an end of
  // the X or Z' range. The last point of a burst votes on every row of bank
  // 0, which the peak scan reads first.
  logic [31:0] random_state = 32'h2545f491;
  int          offered      = 0;

  task automatic next_point(input logic last);
    logic signed [15:0] x;
    logic signed [15:0] z;
    logic signed [14:0] s;
    for (int i = 0; i < 4; i++) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
    end
    x = 16'($signed({1'b0, random_state[28:16]}) - 4096);
    z = 16'($signed({1'b0, random_state[9:0]}) - 512);
    s = $signed(random_state[30:16]);
    case (random_state[12:10])
      3'd0:       x = 16'sd32767;
      3'd1:       x = -16'sd32767;
      3'd2:       z = 16'sd16383;
      3'd3:       z = -16'sd4096;
      3'd4, 3'd5: begin
        x = 16'sd300;
        z = 16'sd200;
        s = 15'sd1000;
      end
      default: ;
    endcase
    if (last) begin
      x = 16'sd0;
      z = 16'sd100;
      s = -15'sd6500;
    end
    pt_x <= x;
    pt_z <= z;
    pt_s <= s;
    pt_e <= 10'(32'(z) * 32'(z) >> 18);
    pt_g <= 8'(z >>> 7);
    offered++;
  endtask

  task automatic offer_points(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      pt_valid <= 1'b1;
      next_point(i >= cycles - 16);
      @(posedge clk);
    end
    pt_valid <= 1'b0;
  endtask

  // FRAME ORDER
  // The core channel's conditions, each taken in the first cycle it allows.
  typedef enum {SWEEP_DONE, VOTES_DONE, SCAN_DONE} condition_t;

  task automatic wait_until(input condition_t condition);
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      if (cycles == TIMEOUT) begin
        $display("FATAL time-out waiting for %s", condition.name());
        $finish;
      end
    end while (!((condition == SWEEP_DONE) ? (!sweep_busy && idle) : (condition == VOTES_DONE) ? idle : peak_done));
  endtask

  task automatic sweep();
    sweep_start <= 1'b1;
    @(posedge clk);
    sweep_start <= 1'b0;
    repeat (7) @(posedge clk);
    wait_until(SWEEP_DONE);
  endtask

  task automatic peaks();
    wait_until(VOTES_DONE);
    peak_start <= 1'b1;
    @(posedge clk);
    peak_start <= 1'b0;
    wait_until(SCAN_DONE);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Reset sweep, a frame, its peaks and the next frame at once
    sweep();
    offer_points(600);
    peaks();
    offer_points(300);

    // Abort, sweep and a frame after it
    wait_until(VOTES_DONE);
    sweep();
    offer_points(300);
    wait_until(VOTES_DONE);

    if (cnt_votes == 0 || cand_valid == 4'd0) begin
      $display("FATAL %0d votes and candidates %b, so the stimulus did not reach the banks", cnt_votes, cand_valid);
    end
    $display("END vote_checks_tb %0d points offered, %0d votes, %0d out of range", offered, cnt_votes, cnt_out_range);
    $finish;
  end

endmodule
