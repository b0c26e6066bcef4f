// Smoke testbench of the peak engine against a behavioural model of the vote engine read port.
`timescale 1ns / 1ps

module peak_engine_tb;

  parameter int RD_LATENCY = 4;

  localparam int BINS        = 32 * 1024;
  localparam int MAX_CYCLES  = 40000;
  localparam int IDLE_CHECK  = 300;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #2 clk = ~clk;

  logic            start = 1'b0;
  logic [17:0]     peak_threshold = '0;
  logic            done;
  logic            busy;
  logic            rd_en;
  logic [4:0]      rd_bank;
  logic [9:0]      rd_addr;
  logic [17:0]     rd_data;
  logic [3:0]      cand_valid;
  logic [4*5-1:0]  cand_heading;
  logic [4*4-1:0]  cand_curvature;
  logic [4*6-1:0]  cand_offset;
  logic [4*18-1:0] cand_votes;

  peak_engine #(
    .RD_LATENCY (RD_LATENCY)
  ) u_dut (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .peak_threshold (peak_threshold),
    .done           (done),
    .busy           (busy),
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

  // READ PORT MODEL
  // Each read returns the bin RD_LATENCY cycles later and clears it. Outside
  // the valid cycle the data is random, so that a stray use shows up.
  logic [17:0] accumulator [0:BINS-1];
  logic [17:0] pipe_data  [0:RD_LATENCY-1];
  logic        pipe_valid [0:RD_LATENCY-1];
  int          reads;
  int          expected_read;
  int          errors = 0;

  always @(posedge clk) begin
    pipe_valid[0] <= rd_en;
    pipe_data[0]  <= accumulator[{rd_bank, rd_addr}];
    for (int d = 1; d < RD_LATENCY; d++) begin
      pipe_valid[d] <= pipe_valid[d-1];
      pipe_data[d]  <= pipe_data[d-1];
    end
    if (rd_en) begin
      accumulator[{rd_bank, rd_addr}] <= 18'd0;
      if (int'({rd_bank, rd_addr}) != expected_read) begin
        $display("ERROR read of bin %0d, expected bin %0d", {rd_bank, rd_addr}, expected_read);
        errors++;
      end
      expected_read <= expected_read + 1;
      reads         <= reads + 1;
    end
  end

  always_comb begin
    rd_data = pipe_valid[RD_LATENCY-1] ? pipe_data[RD_LATENCY-1] : 18'($urandom);
  end

  // PEAK MONITOR
  int log_file;

  always @(posedge clk) begin
    if (u_dut.peak_valid && log_file != 0) begin
      $fdisplay(log_file, "peak %0d %0d %0d %0d", u_dut.peak_bin[14:10], u_dut.peak_bin[9:6],
                u_dut.peak_bin[5:0], u_dut.peak_votes);
    end
  end

  // The buffers are mapped without collision logic, so a write never meets a
  // read of the same address
  always @(posedge clk) begin
    if (u_dut.u_plane_kept.write_enable && u_dut.u_plane_kept.write_addr == u_dut.u_plane_kept.read_addr
        || u_dut.u_plane_max.write_enable && u_dut.u_plane_max.write_addr == u_dut.u_plane_max.read_addr
        || u_dut.u_row_delay.write_enable && u_dut.u_row_delay.write_addr == u_dut.u_row_delay.read_addr) begin
      $display("ERROR buffer read and write of one address in one cycle");
      errors++;
    end
  end

  // CASES
  string       folder;
  string       name;
  int          cases;
  logic [17:0] threshold_word [0:0];
  int          cycles;
  int          moved;
  int          uncleared;
  logic [3:0]      held_valid;
  logic [4*5-1:0]  held_heading;
  logic [4*4-1:0]  held_curvature;
  logic [4*6-1:0]  held_offset;
  logic [4*18-1:0] held_votes;

  task automatic hold_candidates();
    held_valid     = cand_valid;
    held_heading   = cand_heading;
    held_curvature = cand_curvature;
    held_offset    = cand_offset;
    held_votes     = cand_votes;
  endtask

  function automatic bit candidates_held();
    return held_valid === cand_valid && held_heading === cand_heading
        && held_curvature === cand_curvature && held_offset === cand_offset
        && held_votes === cand_votes;
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      $display("FATAL no +dir given");
      $finish;
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      $display("FATAL no +cases given");
      $finish;
    end
    log_file = $fopen({folder, "/sim_", $sformatf("%0d", RD_LATENCY), ".log"}, "w");
    if (log_file == 0) begin
      $display("FATAL cannot write the simulation log in %s", folder);
      $finish;
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    if (busy !== 1'b0 || done !== 1'b0 || rd_en !== 1'b0 || cand_valid !== 4'd0) begin
      $display("ERROR outputs not idle after reset");
      errors++;
    end

    for (int number = 0; number < cases; number++) begin
      name = $sformatf("%s/case_%02d", folder, number);
      $readmemh({name, ".hex"}, accumulator);
      $readmemh({name, ".thr"}, threshold_word);
      if ($isunknown(accumulator[BINS-1]) || $isunknown(threshold_word[0])) begin
        $display("FATAL case %0d not loaded from %s", number, name);
        $finish;
      end
      peak_threshold <= threshold_word[0];
      expected_read  <= 0;
      reads          <= 0;
      $fdisplay(log_file, "case %0d", number);

      @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      cycles     = 0;
      while (done !== 1'b1) begin
        @(posedge clk);
        cycles++;
        if (cycles > 1 && busy !== 1'b1 && done !== 1'b1) begin
          $display("ERROR case %0d busy low at cycle %0d before done", number, cycles);
          errors++;
        end
        if (cycles > MAX_CYCLES) begin
          $display("FATAL case %0d no done after %0d cycles", number, cycles);
          $finish;
        end
      end
      if (busy !== 1'b0) begin
        $display("ERROR case %0d busy still high with done", number);
        errors++;
      end

      // Candidates, then held while idle
      for (int slot = 0; slot < 4; slot++) begin
        if (cand_valid[slot]) begin
          $fdisplay(log_file, "cand %0d %0d %0d %0d %0d", slot, cand_heading[slot*5 +: 5],
                    cand_curvature[slot*4 +: 4], cand_offset[slot*6 +: 6], cand_votes[slot*18 +: 18]);
        end
      end
      hold_candidates();
      moved = 0;
      for (int wait_cycle = 0; wait_cycle < IDLE_CHECK; wait_cycle++) begin
        @(posedge clk);
        if (done !== 1'b0 || busy !== 1'b0 || rd_en !== 1'b0 || !candidates_held()) begin
          moved++;
        end
      end
      if (moved != 0) begin
        $display("ERROR case %0d outputs moved in %0d cycles after done", number, moved);
        errors++;
      end

      if (reads != BINS) begin
        $display("ERROR case %0d read %0d bins", number, reads);
        errors++;
      end
      uncleared = 0;
      for (int bin = 0; bin < BINS; bin++) begin
        if (accumulator[bin] !== 18'd0) begin
          uncleared++;
        end
      end
      if (uncleared != 0) begin
        $display("ERROR case %0d %0d bins not cleared", number, uncleared);
        errors++;
      end
      $fdisplay(log_file, "cycles %0d", cycles);
      $fdisplay(log_file, "end %0d", number);
    end

    // A start while busy is ignored
    $readmemh({folder, "/case_00.hex"}, accumulator);
    expected_read <= 0;
    reads         <= 0;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (100) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    wait (done === 1'b1);
    @(posedge clk);
    if (reads != BINS) begin
      $display("ERROR start while busy changed the scan, %0d reads", reads);
      errors++;
    end

    $fclose(log_file);
    if (errors != 0) begin
      $display("FATAL %0d errors", errors);
    end else begin
      $display("PASS peak_engine_tb");
    end
    $finish;
  end

endmodule
