// Fit unit testbench

module tb_pmon_fit;

  localparam int LATENCY = 54;
  localparam int BINS = 512;
  localparam int MAX_SWEEPS = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic        sweep_start = 1'b0;
  logic        bin_valid = 1'b0;
  logic [8:0]  bin_index = '0;
  logic        bin_first = 1'b0;
  logic        bin_last = 1'b0;
  logic [15:0] bin_dgd = '0;
  logic [15:0] bin_pdl = '0;
  logic        bin_power = 1'b0;
  logic [15:0] bin_trace = '0;
  logic [4:0]  bin_a_shift = '0;
  logic [4:0]  bin_b_shift = '0;
  logic [3:0]  window_log2 = '0;

  logic        fit_done;
  logic [15:0] mean_dgd;
  logic [15:0] dgd_slope;
  logic [11:0] mean_pdl;
  logic [11:0] peak_pdl;
  logic        no_result;

  pmon_fit dut (
    .clk(clk),
    .rst(rst),
    .sweep_start(sweep_start),
    .bin_valid(bin_valid),
    .bin_index(bin_index),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_dgd(bin_dgd),
    .bin_pdl(bin_pdl),
    .bin_power(bin_power),
    .bin_trace(bin_trace),
    .bin_a_shift(bin_a_shift),
    .bin_b_shift(bin_b_shift),
    .window_log2(window_log2),
    .fit_done(fit_done),
    .mean_dgd(mean_dgd),
    .dgd_slope(dgd_slope),
    .mean_pdl(mean_pdl),
    .peak_pdl(peak_pdl),
    .no_result(no_result)
  );

  // Vector fields, most significant first
  typedef struct packed {
    logic [8:0]  unused;
    logic [3:0]  window;
    logic [7:0]  gap;
    logic [15:0] dgd;
    logic [15:0] pdl;
    logic        power;
    logic [15:0] trace;
    logic [4:0]  a_shift;
    logic [4:0]  b_shift;
  } bin_t;

  typedef struct packed {
    logic [22:0] unused;
    logic [15:0] mean_dgd;
    logic [15:0] slope;
    logic [11:0] mean_pdl;
    logic [11:0] peak_pdl;
    logic        no_result;
  } result_t;

  logic [79:0] memory [0:MAX_SWEEPS * (BINS + 1)];
  int          sweep_count;
  longint      cycle = 0;
  longint      last_cycle = 0;
  int          done_count = 0;
  int          errors = 0;
  result_t     expected;
  int          sweep_number = 0;

  // Count cycles and note bin_last
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && bin_valid && bin_last) begin
      last_cycle = cycle;
    end
  end

  // Check each fit as it completes
  always @(posedge clk) begin
    if (!rst && fit_done) begin
      automatic int latency = int'(cycle - last_cycle);
      done_count++;
      if (mean_dgd != expected.mean_dgd || dgd_slope != expected.slope
          || mean_pdl != expected.mean_pdl || peak_pdl != expected.peak_pdl
          || no_result != expected.no_result || latency != LATENCY) begin
        errors++;
        $display("MISMATCH sweep %0d: mean %0d/%0d slope %0d/%0d pdl %0d/%0d peak %0d/%0d none %0d/%0d latency %0d",
                 sweep_number, mean_dgd, expected.mean_dgd, $signed(dgd_slope), $signed(expected.slope),
                 mean_pdl, expected.mean_pdl, peak_pdl, expected.peak_pdl, no_result,
                 expected.no_result, latency);
      end else begin
        $display("sweep %0d: mean %0d slope %0d pdl %0d peak %0d none %0d after %0d cycles",
                 sweep_number, mean_dgd, $signed(dgd_slope), mean_pdl, peak_pdl, no_result, latency);
      end
    end
  end

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fit/fit_vectors.hex";
    end
    $readmemh(path, memory);
    sweep_count = int'(memory[0]);
    if (sweep_count <= 0 || sweep_count > MAX_SWEEPS) begin
      $display("FAIL cannot read vectors from %s", path);
      $fatal(1);
    end
    $display("read %0d sweeps from %s", sweep_count, path);

    // Reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // Reset in the middle of a sweep and while closing, with no fit to follow
    drive_sweep(0, 100);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    drive_sweep(0, BINS);
    repeat (12) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    repeat (40) @(negedge clk);
    if (done_count != 0 || mean_dgd != '0 || dgd_slope != '0 || no_result) begin
      errors++;
      $display("MISMATCH a reset left a fit or its fields");
    end
    $display("reset in a sweep and in its closing, %0d fits came out", done_count);

    for (int s = 0; s < sweep_count; s++) begin
      automatic int base = 1 + s * (BINS + 1);
      automatic int fits_before = done_count;
      automatic result_t held;

      // Outputs hold until the next fit
      if (s > 0) begin
        held = result_t'(memory[base - 1]);
        if (mean_dgd != held.mean_dgd || dgd_slope != held.slope || no_result != held.no_result) begin
          errors++;
          $display("MISMATCH sweep %0d: outputs changed before the next fit", s - 1);
        end
      end

      sweep_number = s;
      expected = result_t'(memory[base + BINS]);
      drive_sweep(s, BINS);

      // Wait for the fit
      for (int wait_cycles = 0; wait_cycles < 200 && done_count == fits_before; wait_cycles++) begin
        @(negedge clk);
      end
      if (done_count == fits_before) begin
        errors++;
        $display("MISMATCH sweep %0d: no fit_done", s);
      end
      repeat (10) @(negedge clk);
    end

    if (done_count != sweep_count) begin
      $display("FAIL %0d fits for %0d sweeps", done_count, sweep_count);
      $fatal(1);
    end else if (errors != 0) begin
      $display("FAIL %0d of %0d sweeps differ", errors, sweep_count);
      $fatal(1);
    end else begin
      $display("FIGURE fit_latency_cycles %0d", LATENCY);
      $display("PASS %0d sweeps bit-exact, fit_done %0d cycles after bin_last", sweep_count, LATENCY);
    end
    $finish;
  end

  // Start a sweep and present its first bins at their spacing
  task automatic drive_sweep(input int s, input int count);
    automatic int base = 1 + s * (BINS + 1);
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    repeat (3) @(negedge clk);
    for (int k = 0; k < count; k++) begin
      automatic bin_t entry = bin_t'(memory[base + k]);
      bin_valid = 1'b1;
      bin_index = 9'(k);
      bin_first = k == 0;
      bin_last = k == BINS - 1;
      bin_dgd = entry.dgd;
      bin_pdl = entry.pdl;
      bin_power = entry.power;
      bin_trace = entry.trace;
      bin_a_shift = entry.a_shift;
      bin_b_shift = entry.b_shift;
      window_log2 = entry.window;
      @(negedge clk);
      bin_valid = 1'b0;
      for (int gap = 1; gap < int'(entry.gap); gap++) begin
        @(negedge clk);
      end
    end
  endtask

endmodule
