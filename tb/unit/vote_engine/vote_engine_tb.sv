// Vote engine cases, the accumulator read back through the clearing read port.
`timescale 1ns / 1ps

// Icarus 13 cannot pass a string parameter on to an instance, so the table
// folder comes in as a macro.
`ifndef TABLE_DIR
`define TABLE_DIR "rtl/tables"
`endif

module vote_engine_tb #(
  parameter int VOTE_RD_LATENCY = 9
);

  localparam int BINS = 32 * 1024;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DUT
  logic               pt_valid = 1'b0;
  logic signed [15:0] pt_x     = '0;
  logic signed [15:0] pt_z     = '0;
  logic signed [14:0] pt_s     = '0;
  logic [9:0]         pt_e     = '0;
  logic signed [7:0]  pt_g     = '0;
  logic               idle;
  logic               cnt_clear   = 1'b0;
  logic [31:0]        cnt_votes;
  logic [31:0]        cnt_out_range;
  logic [31:0]        cnt_saturated;
  logic               sweep_start = 1'b0;
  logic               sweep_busy;
  logic               rd_en   = 1'b0;
  logic [4:0]         rd_bank = '0;
  logic [9:0]         rd_addr = '0;
  logic [17:0]        rd_data;

  vote_engine #(
    .VOTE_RD_LATENCY (VOTE_RD_LATENCY),
    .TABLE_DIR       (`TABLE_DIR)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .pt_valid      (pt_valid),
    .pt_x          (pt_x),
    .pt_z          (pt_z),
    .pt_s          (pt_s),
    .pt_e          (pt_e),
    .pt_g          (pt_g),
    .idle          (idle),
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

  int errors = 0;
  int case_index = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR case %0d: %s", case_index, message);
  endtask

  // READ PORT
  // A read sampled at one clock edge is taken from rd_data just first_count the
  // edge VOTE_RD_LATENCY cycles later.
  logic [VOTE_RD_LATENCY-1:0] request_valid = '0;
  logic [14:0]                request_bin [0:VOTE_RD_LATENCY-1];
  logic [17:0]                readback [0:BINS-1];
  int                         readback_count = 0;

  always @(posedge clk) begin
    request_valid  <= {request_valid[VOTE_RD_LATENCY-2:0], rd_en};
    request_bin[0] <= {rd_bank, rd_addr};
    for (int d = 1; d < VOTE_RD_LATENCY; d++) request_bin[d] <= request_bin[d-1];
    if (request_valid[VOTE_RD_LATENCY-1]) begin
      readback[request_bin[VOTE_RD_LATENCY-1]] <= rd_data;
      readback_count <= readback_count + 1;
    end
  end

  // Reads every bin, bank by bank, one per cycle
  task automatic read_all();
    int first_count;
    first_count = readback_count;
    for (int i = 0; i < BINS; i++) begin
      rd_en   <= 1'b1;
      rd_bank <= 5'(i / 1024);
      rd_addr <= 10'(i % 1024);
      @(posedge clk);
    end
    rd_en <= 1'b0;
    repeat (VOTE_RD_LATENCY + 2) @(posedge clk);
    if (readback_count - first_count != BINS) fail($sformatf("%0d reads returned", readback_count - first_count));
  endtask

  // CASES
  int file;
  int cases;
  int scanned;
  logic [17:0] expected [0:BINS-1];

  initial begin
    string path;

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

    // Reset, then the sweep that every core reset is followed by
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    sweep_start <= 1'b1;
    @(posedge clk);
    sweep_start <= 1'b0;
    @(posedge clk);
    wait_for("sweep", 1);
    read_all();
    for (int i = 0; i < BINS; i++) begin
      if (readback[i] !== 18'd0) begin
        fail($sformatf("bin %0d reads %0d after the sweep", i, readback[i]));
        break;
      end
    end

    for (case_index = 0; case_index < cases; case_index++) begin
      run_case();
    end

    $fclose(file);
    $display("CASES %0d", cases);
    if (errors == 0) $display("PASS vote_engine_tb");
    else $display("FAIL vote_engine_tb %0d errors", errors);
    $finish;
  end

  task automatic wait_for(input string what, input logic sweep);
    int cycles;
    cycles = 0;
    while ((sweep ? sweep_busy !== 1'b0 : idle !== 1'b1) && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles == 5000) begin
      $display("FATAL time-out waiting for the %s", what);
      $finish;
    end
  endtask

  int field [0:5];

  task automatic read_fields(input int count);
    for (int i = 0; i < count; i++) begin
      if ($fscanf(file, "%d", field[i]) != 1) begin
        $display("FATAL case file ends early in case %0d", case_index);
        $finish;
      end
    end
  endtask

  task automatic run_case();
    int points;
    int expected_votes;
    int expected_out_range;
    int expected_saturated;
    int bin_count;
    int sent;
    int mismatches;

    int sweep;

    read_fields(6);
    points             = field[0];
    expected_votes     = field[1];
    expected_out_range = field[2];
    expected_saturated = field[3];
    bin_count          = field[4];
    sweep              = field[5];

    cnt_clear <= 1'b1;
    @(posedge clk);
    cnt_clear <= 1'b0;
    @(posedge clk);
    if (cnt_votes != 0 || cnt_out_range != 0 || cnt_saturated != 0) fail("counters not cleared");

    // One point per 16-cycle slot
    sent = 0;
    for (int i = 0; i < points; i++) begin
      read_fields(6);
      for (int r = 0; r < field[5]; r++) begin
        pt_valid <= 1'b1;
        pt_x     <= 16'(field[0]);
        pt_z     <= 16'(field[1]);
        pt_s     <= 15'(field[2]);
        pt_e     <= 10'(field[3]);
        pt_g     <= 8'(field[4]);
        @(posedge clk);
        pt_valid <= 1'b0;
        repeat (15) @(posedge clk);
        sent++;
      end
    end
    wait_for("last vote", 0);

    // Clear as after an abort
    if (sweep != 0) begin
      sweep_start <= 1'b1;
      @(posedge clk);
      sweep_start <= 1'b0;
      @(posedge clk);
      wait_for("sweep", 1);
      wait_for("sweep to settle", 0);
    end

    // Counters
    if (cnt_votes != 32'(expected_votes))
      fail($sformatf("votes %0d, expected %0d", cnt_votes, expected_votes));
    if (cnt_out_range != 32'(expected_out_range))
      fail($sformatf("out of range %0d, expected %0d", cnt_out_range, expected_out_range));
    if (cnt_saturated != 32'(expected_saturated))
      fail($sformatf("saturated %0d, expected %0d", cnt_saturated, expected_saturated));

    // Accumulator
    for (int i = 0; i < BINS; i++) expected[i] = '0;
    for (int i = 0; i < bin_count; i++) begin
      read_fields(3);
      expected[field[0] * 1024 + field[1]] = 18'(field[2]);
    end
    read_all();
    mismatches = 0;
    for (int i = 0; i < BINS; i++) begin
      if (readback[i] !== expected[i]) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("bank %0d row %0d offset %0d reads %0d, expected %0d", i / 1024, i / 64 % 16,
                         i % 64, readback[i], expected[i]));
      end
    end
    if (mismatches > 10) fail($sformatf("%0d bins differ", mismatches));

    // The read cleared every bin
    read_all();
    for (int i = 0; i < BINS; i++) begin
      if (readback[i] !== 18'd0) begin
        fail($sformatf("bin %0d reads %0d after a read", i, readback[i]));
        break;
      end
    end
    $display("CASE %0d points %0d votes %0d out_range %0d saturated %0d", case_index, sent, cnt_votes,
             cnt_out_range, cnt_saturated);
  endtask

endmodule
