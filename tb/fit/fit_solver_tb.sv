// Solver testbench: replays reference sums and compares the coefficients bit for bit.
module fit_solver_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic               start;
  logic signed [18:0] s0;
  logic signed [26:0] s1;
  logic signed [34:0] s2;
  logic signed [42:0] s3;
  logic signed [50:0] s4;
  logic signed [33:0] t0;
  logic signed [41:0] t1;
  logic signed [49:0] t2;
  logic               mac_enable;
  logic signed [17:0] mac_a, mac_b, a_selected, b_selected, a_held, b_held;
  logic signed [35:0] mac_product, product;
  logic               done, ok;
  logic signed [23:0] c0, c1, c2;

  fit_solver dut (
    .clk(clk), .rst(rst), .start(start),
    .s0(s0), .s1(s1), .s2(s2), .s3(s3), .s4(s4), .t0(t0), .t1(t1), .t2(t2),
    .mac_enable(mac_enable), .mac_a(mac_a), .mac_b(mac_b), .mac_product(mac_product),
    .done(done), .ok(ok), .c0(c0), .c1(c1), .c2(c2)
  );

  // Same four-cycle latency as the shared multiplier in the point pipeline
  always_ff @(posedge clk) begin
    a_selected  <= mac_a;
    b_selected  <= mac_b;
    a_held      <= a_selected;
    b_held      <= b_selected;
    product     <= a_held * b_held;
    mac_product <= product;
  end

  string  vectors;
  integer file, fields, cases, errors, cycles, longest;
  longint v [0:11];

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors file given");
    file = $fopen(vectors, "r");
    if (file == 0) $fatal(1, "cannot open %s", vectors);
    start   = 1'b0;
    cases   = 0;
    errors  = 0;
    longest = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d\n",
                       v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11]);
      if (fields != 12) begin
        if (fields > 0) $fatal(1, "bad vector line after case %0d", cases);
        break;
      end
      s0 = 19'(v[0]); s1 = 27'(v[1]); s2 = 35'(v[2]); s3 = 43'(v[3]); s4 = 51'(v[4]);
      t0 = 34'(v[5]); t1 = 42'(v[6]); t2 = 50'(v[7]);
      start <= 1'b1;
      @(negedge clk);
      start <= 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk); #1;
        cycles++;
        if (cycles > 5000) $fatal(1, "solver hangs on case %0d", cases);
      end
      if (cycles > longest) longest = cycles;
      if (ok !== v[8][0] || (ok && (c0 !== 24'(v[9]) || c1 !== 24'(v[10]) || c2 !== 24'(v[11])))) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH case %0d: ok %0d c %0d %0d %0d, expected ok %0d c %0d %0d %0d",
                   cases, ok, c0, c1, c2, v[8], v[9], v[10], v[11]);
      end
      cases++;
    end
    $fclose(file);
    if (cases == 0) $fatal(1, "no vectors read");
    $display("solver: %0d cases, %0d mismatches, longest solve %0d cycles", cases, errors, longest);
    if (errors != 0) $fatal(1, "solver FAILED");
    $display("solver PASSED");
    $finish;
  end

endmodule
