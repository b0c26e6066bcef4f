// Peak engine cases against a behavioural vote engine read port that clears on read.
`timescale 1ns / 1ps

module peak_engine_tb #(
  parameter int RD_LATENCY = 9
);

  localparam int BINS      = 32 * 1024;
  localparam int MAX_PEAKS = BINS;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DUT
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

  peak_engine #(.RD_LATENCY(RD_LATENCY)) dut (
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

  int errors = 0;
  int case_index = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR case %0d: %s", case_index, message);
  endtask

  // VOTE ENGINE READ PORT
  // A read sampled at one clock edge returns its bin RD_LATENCY edges later and
  // zeroes the bin. Outside a read the port carries a pattern that the engine
  // must ignore.
  logic [17:0] accumulator [0:BINS-1];
  int          read_times [0:BINS-1];
  logic [17:0] pipe       [0:RD_LATENCY-1];
  logic        pipe_valid [0:RD_LATENCY-1];

  assign rd_data = pipe_valid[RD_LATENCY-1] ? pipe[RD_LATENCY-1] : 18'h2a5a5;

  always @(posedge clk) begin
    if (rd_en) begin
      pipe[0]       <= accumulator[{rd_bank, rd_addr}];
      pipe_valid[0] <= 1'b1;
      accumulator[{rd_bank, rd_addr}]       <= 18'd0;
      read_times[{rd_bank, rd_addr}] <= read_times[{rd_bank, rd_addr}] + 1;
    end else begin
      pipe[0]       <= 18'h15a5a;
      pipe_valid[0] <= 1'b0;
    end
    for (int d = 1; d < RD_LATENCY; d++) begin
      pipe[d]       <= pipe[d-1];
      pipe_valid[d] <= pipe_valid[d-1];
    end
  end

  // PEAK STREAM
  // Peaks are observed where they enter the candidate list.
  // The log is circular and each case takes the peaks logged since its start.
  int          peak_total = 0;
  int          peak_base;
  int          peak_count;
  logic [14:0] peak_position [0:MAX_PEAKS-1];
  logic [17:0] peak_value    [0:MAX_PEAKS-1];

  always @(posedge clk) begin
    if (!rst && dut.u_list.peak_valid) begin
      peak_position[peak_total % MAX_PEAKS] <= {dut.u_list.peak_heading, dut.u_list.peak_curvature,
                                                dut.u_list.peak_offset};
      peak_value[peak_total % MAX_PEAKS]    <= dut.u_list.peak_votes;
      peak_total <= peak_total + 1;
    end
  end

  // CASES
  int file;
  int cases;
  int threshold_in;
  int bin_count;
  int expected_peaks;
  int expected_candidates;
  int b, k, o, v;
  int scanned;
  int cycles;
  int done_count;

  initial begin
    string path;
    for (int i = 0; i < BINS; i++) begin
      accumulator[i] = '0;
      read_times[i] = 0;
    end
    for (int d = 0; d < RD_LATENCY; d++) pipe_valid[d] = 1'b0;

    if (!$value$plusargs("cases=%s", path)) begin
      $display("FATAL no +cases file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FATAL cannot open %s", path);
      $finish;
    end
    scanned = $fscanf(file, "%d", cases);
    if (scanned != 1) begin
      $display("FATAL bad case file header");
      $finish;
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    if (busy !== 1'b0 || done !== 1'b0) fail("busy or done after reset");

    for (case_index = 0; case_index < cases; case_index++) begin
      run_case();
    end

    $fclose(file);
    $display("CASES %0d", cases);
    if (errors == 0) $display("PASS peak_engine_tb");
    else $display("FAIL peak_engine_tb %0d errors", errors);
    $finish;
  end

  task automatic read_line(output int first, output int second, output int third, output int fourth);
    if ($fscanf(file, "%d %d %d %d", first, second, third, fourth) != 4) begin
      $display("FATAL case file ends early in case %0d", case_index);
      $finish;
    end
  endtask

  task automatic run_case();
    int          position;
    int          expected_position [0:3];
    int          expected_votes [0:3];
    logic [3:0]  valid_mask;
    logic [14:0] found;

    read_line(threshold_in, bin_count, expected_peaks, expected_candidates);

    // Load the accumulator, which the previous scan must have cleared
    for (int i = 0; i < BINS; i++) begin
      if (accumulator[i] != 18'd0) begin
        fail($sformatf("bin %0d holds %0d after the previous scan", i, accumulator[i]));
        accumulator[i] = 18'd0;
      end
      read_times[i] = 0;
    end
    for (int i = 0; i < bin_count; i++) begin
      read_line(b, k, o, v);
      accumulator[b * 1024 + k * 64 + o] = 18'(v);
    end

    // Scan
    peak_threshold <= 18'(threshold_in);
    start          <= 1'b1;
    @(posedge clk);
    start          <= 1'b0;
    peak_base  = peak_total;
    cycles     = 0;
    done_count = 0;
    @(posedge clk);
    if (busy !== 1'b1) fail("busy low after start");
    while (done_count == 0 && cycles < 100000) begin
      @(posedge clk);
      cycles++;
      if (done === 1'b1) done_count++;
    end
    if (done_count == 0) begin
      $display("FATAL time-out in case %0d", case_index);
      $finish;
    end

    // Candidates must stay put after done
    repeat (3) @(posedge clk);
    if (done === 1'b1) fail("done longer than one cycle");
    if (busy === 1'b1) fail("busy after done");
    peak_count = peak_total - peak_base;

    // Every bin read exactly once
    for (int i = 0; i < BINS; i++) begin
      if (read_times[i] != 1) begin
        fail($sformatf("bin %0d read %0d times", i, read_times[i]));
        break;
      end
    end

    // Peaks in scan order
    for (int i = 0; i < expected_peaks; i++) begin
      read_line(b, k, o, v);
      position = b * 1024 + k * 64 + o;
      if (i >= peak_count) begin
        fail($sformatf("peak %0d (%0d, %0d, %0d) votes %0d missing", i, b, k, o, v));
      end else if (int'(peak_position[(peak_base + i) % MAX_PEAKS]) != position
                   || int'(peak_value[(peak_base + i) % MAX_PEAKS]) != v) begin
        found = peak_position[(peak_base + i) % MAX_PEAKS];
        fail($sformatf("peak %0d at (%0d, %0d, %0d) votes %0d, expected (%0d, %0d, %0d) votes %0d", i,
                       found[14:10], found[9:6], found[5:0], peak_value[(peak_base + i) % MAX_PEAKS],
                       b, k, o, v));
      end
    end
    if (peak_count > expected_peaks) begin
      found = peak_position[(peak_base + expected_peaks) % MAX_PEAKS];
      fail($sformatf("%0d peaks, expected %0d, first extra at (%0d, %0d, %0d)", peak_count,
                     expected_peaks, found[14:10], found[9:6], found[5:0]));
    end

    // Candidate list
    valid_mask = 4'((1 << expected_candidates) - 1);
    for (int i = 0; i < expected_candidates; i++) begin
      read_line(b, k, o, v);
      expected_position[i] = b * 1024 + k * 64 + o;
      expected_votes[i]    = v;
    end
    if (cand_valid !== valid_mask) fail($sformatf("cand_valid %b, expected %b", cand_valid, valid_mask));
    for (int i = 0; i < expected_candidates; i++) begin
      found = {cand_heading[i*5 +: 5], cand_curvature[i*4 +: 4], cand_offset[i*6 +: 6]};
      if (int'(found) != expected_position[i] || int'(cand_votes[i*18 +: 18]) != expected_votes[i])
        fail($sformatf("candidate %0d at (%0d, %0d, %0d) votes %0d, expected (%0d, %0d, %0d) votes %0d", i,
                       found[14:10], found[9:6], found[5:0], cand_votes[i*18 +: 18],
                       expected_position[i] / 1024, expected_position[i] / 64 % 16,
                       expected_position[i] % 64, expected_votes[i]));
    end
    $display("CASE %0d cycles %0d peaks %0d candidates %0d", case_index, cycles, peak_count,
             expected_candidates);
  endtask

endmodule
