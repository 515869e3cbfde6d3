// Results buffer clock gate bench

module results_gates_tb;

  localparam int MacroCount = 4;
  localparam int IdleStretch = 4;
  localparam int IdleGap = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #454 clk = !clk;

  // Drive the bin stream and the window reads
  logic        bin_valid = 1'b0;
  logic [8:0]  bin_index = 9'd0;
  logic        bin_last = 1'b0;
  logic [15:0] bin_dgd = 16'd0;
  logic [15:0] bin_pdl = 16'd0;
  logic        read_request = 1'b0;
  logic [8:0]  read_address = 9'd0;

  logic        shown_buffer;
  logic        results_dropped;
  logic        read_valid;
  logic [31:0] read_data;

  pmon_results u_results (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_last         (bin_last),
    .bin_dgd          (bin_dgd),
    .bin_pdl          (bin_pdl),
    .ctrl_result_hold (1'b0),
    .shown_buffer     (shown_buffer),
    .results_dropped  (results_dropped),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_valid       (read_valid),
    .read_data        (read_data)
  );

  // Probe the pins of every results macro, indexed by buffer and half
  logic  macro_clock [MacroCount];
  logic  macro_enable [MacroCount];
  logic  macro_write [MacroCount];
  string macro_name [MacroCount] = '{"u_sram_r0_lo", "u_sram_r0_hi", "u_sram_r1_lo", "u_sram_r1_hi"};

  `define PROBE_MACRO(index, instance) \
    assign macro_clock[index] = u_results.instance.u_macro.clk; \
    assign macro_enable[index] = u_results.instance.u_macro.ce_in; \
    assign macro_write[index] = u_results.instance.u_macro.we_in;

  `PROBE_MACRO(0, u_sram_r0_lo)
  `PROBE_MACRO(1, u_sram_r0_hi)
  `PROBE_MACRO(2, u_sram_r1_lo)
  `PROBE_MACRO(3, u_sram_r1_hi)

  `undef PROBE_MACRO

  // Count rising edges at each macro clock pin
  int edges [MacroCount];

  for (genvar i = 0; i < MacroCount; i++) begin : g_edges
    always @(posedge macro_clock[i]) begin
      edges[i]++;
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic fail(input string what);
    failed++;
    $display("FAIL %s at %0t", what, $time);
  endtask

  // Compare the clock edges of the cycle just ended with the chip enable and
  // scan_en sampled before it. Sample a quarter period after the falling edge,
  // when the stimulus driven at the falling edge has settled.
  bit expect_edge [MacroCount];
  int edges_before [MacroCount];
  int edge_faults [MacroCount];
  int idle_run [MacroCount];
  bit enabled_before [MacroCount];
  bit written_before [MacroCount];
  int writes_after_idle [MacroCount];
  int reads_after_idle [MacroCount];
  int back_to_back [MacroCount];
  int scan_cycles [MacroCount];
  int boundary_writes [2];
  int shared_cycles = 0;
  bit armed = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      #227;
      for (int i = 0; i < MacroCount; i++) begin
        int seen;
        bit enabled;
        seen = edges[i] - edges_before[i];
        edges_before[i] = edges[i];
        if (armed) begin
          if (seen == int'(expect_edge[i])) begin
            passed++;
          end else begin
            edge_faults[i]++;
            failed++;
            if (edge_faults[i] <= 3) begin
              $display("FAIL %s clock: %0d rising edges, want %0d at %0t", macro_name[i], seen, int'(expect_edge[i]), $time);
            end
          end
        end

        if (!rst && (macro_enable[i] !== 1'b0) && (macro_enable[i] !== 1'b1)) begin
          fail($sformatf("%s chip enable unknown", macro_name[i]));
        end
        enabled = macro_enable[i] === 1'b1;
        expect_edge[i] = enabled || (scan_en === 1'b1);

        // Classify the access for coverage
        if (enabled) begin
          if (idle_run[i] >= IdleStretch) begin
            if (macro_write[i] === 1'b1) begin
              writes_after_idle[i]++;
            end else begin
              reads_after_idle[i]++;
            end
          end
          if (enabled_before[i]) begin
            back_to_back[i]++;
          end
          idle_run[i] = 0;
        end else begin
          idle_run[i]++;
        end
        if ((scan_en === 1'b1) && !enabled) begin
          scan_cycles[i]++;
        end
      end

      // Count a high half written right after its low half
      for (int r = 0; r < 2; r++) begin
        if (written_before[2*r] && (macro_enable[2*r+1] === 1'b1) && (macro_write[2*r+1] === 1'b1)) begin
          boundary_writes[r]++;
        end
      end

      // Count cycles where one buffer reads while the other is written
      if (((macro_enable[0] === 1'b1) && (macro_write[0] !== 1'b1)) || ((macro_enable[1] === 1'b1) && (macro_write[1] !== 1'b1))) begin
        if (((macro_enable[2] === 1'b1) && (macro_write[2] === 1'b1)) || ((macro_enable[3] === 1'b1) && (macro_write[3] === 1'b1))) begin
          shared_cycles++;
        end
      end
      if (((macro_enable[2] === 1'b1) && (macro_write[2] !== 1'b1)) || ((macro_enable[3] === 1'b1) && (macro_write[3] !== 1'b1))) begin
        if (((macro_enable[0] === 1'b1) && (macro_write[0] === 1'b1)) || ((macro_enable[1] === 1'b1) && (macro_write[1] === 1'b1))) begin
          shared_cycles++;
        end
      end

      for (int i = 0; i < MacroCount; i++) begin
        enabled_before[i] = macro_enable[i] === 1'b1;
        written_before[i] = (macro_enable[i] === 1'b1) && (macro_write[i] === 1'b1);
      end
      armed = !rst;
    end
  end

  // Mirror the two buffers. Writes go to the buffer not shown, and the
  // buffers swap after the last bin of a sweep.
  logic [31:0] buffer_words [2][512];
  int          shown = 0;

  // Check each read against the word expected when it was requested
  logic [31:0] expected_reads [$];
  string       read_names [$];

  always @(posedge clk) begin
    if (!rst && read_valid) begin
      if (expected_reads.size() == 0) begin
        fail("read_valid without a request");
      end else begin
        logic [31:0] want;
        string       name;
        want = expected_reads.pop_front();
        name = read_names.pop_front();
        if (read_data === want) begin
          passed++;
        end else begin
          fail($sformatf("%s: got %h, want %h", name, read_data, want));
        end
      end
    end
  end

  // Write one bin, or leave the stream idle
  task automatic write_bin(input int bin, input bit last, input logic [31:0] word);
    @(negedge clk);
    bin_valid = 1'b1;
    bin_index = 9'(bin);
    bin_last = last;
    {bin_pdl, bin_dgd} = word;
    buffer_words[1 - shown][bin] = word;
  endtask

  task automatic write_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      bin_valid = 1'b0;
      bin_last = 1'b0;
    end
  endtask

  // Request one window read and wait for its data, as the register file does
  task automatic read_word(input int address);
    int wait_cycles;
    @(negedge clk);
    read_request = 1'b1;
    read_address = 9'(address);
    expected_reads.push_back(buffer_words[shown][address]);
    read_names.push_back($sformatf("buffer %0d word %0d", shown, address));
    @(negedge clk);
    read_request = 1'b0;
    wait_cycles = 0;
    while ((expected_reads.size() != 0) && (wait_cycles < 20)) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (expected_reads.size() != 0) begin
      fail($sformatf("buffer %0d word %0d not answered", shown, address));
      expected_reads.delete();
      read_names.delete();
    end
  endtask

  task automatic read_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      read_request = 1'b0;
    end
  endtask

  // Write bins 0 to 510 with idle gaps ahead of bins in both halves, random
  // spacing elsewhere, and 255 and 256 back to back
  task automatic write_sweep_body();
    for (int bin = 0; bin < 511; bin++) begin
      if ((bin == 0) || (bin == 128) || (bin == 384)) begin
        write_idle(IdleGap);
      end else if ((bin != 256) && (bin % 4 == 0)) begin
        write_idle($urandom_range(0, 16));
      end
      write_bin(bin, 1'b0, $urandom());
    end
    write_idle(1);
  endtask

  // Write the last bin alone and let the buffers swap
  task automatic end_sweep();
    write_idle(IdleGap);
    write_bin(511, 1'b1, $urandom());
    write_idle(4);
    shown = 1 - shown;
    $display("buffer %0d shown at %0t", shown, $time);
  endtask

  // Read the whole window in order with random spacing
  task automatic read_window();
    for (int word = 0; word < 512; word++) begin
      read_idle($urandom_range(0, 2));
      read_word(word);
    end
  endtask

  // Read single words in both halves after idle gaps, then across the boundary
  int spot_words [4] = '{0, 511, 77, 300};

  task automatic read_spots();
    $display("reads of buffer %0d after idle and across the halves", shown);
    foreach (spot_words[k]) begin
      read_idle(IdleGap);
      read_word(spot_words[k]);
    end
    for (int word = 254; word < 258; word++) begin
      read_word(word);
    end
    read_idle(IdleGap);
  endtask

  // Hold scan_en high, so that every gate must pass the clock
  task automatic scan_stretch(input int delay, input int cycles);
    repeat (delay) @(negedge clk);
    $display("scan_en high for %0d cycles at %0t", cycles, $time);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (cycles) @(negedge clk);
    scan_en = 1'b0;
  endtask

  // Write a sweep into the hidden buffer while reading the shown one
  task automatic sweep_with_reads();
    $display("sweep into buffer %0d while buffer %0d is read", 1 - shown, shown);
    fork
      write_sweep_body();
      read_window();
      scan_stretch(300, 40);
    join
    end_sweep();
  endtask

  initial begin
    repeat (6) @(negedge clk);
    rst = 1'b0;
    write_idle(10);

    // Fill the hidden buffer with nothing shown yet
    $display("sweep into buffer %0d", 1 - shown);
    write_sweep_body();
    end_sweep();
    read_spots();

    sweep_with_reads();
    read_spots();

    sweep_with_reads();
    read_spots();

    // Open every gate while all macros are idle
    scan_stretch(10, 40);
    read_idle(20);

    // Report the accesses seen at each macro
    for (int i = 0; i < MacroCount; i++) begin
      $display("%s: %0d edges, %0d writes and %0d reads after idle, %0d back to back, %0d scan cycles",
        macro_name[i], edges[i], writes_after_idle[i], reads_after_idle[i], back_to_back[i], scan_cycles[i]);
      if ((writes_after_idle[i] == 0) || (reads_after_idle[i] == 0) || (back_to_back[i] == 0) || (scan_cycles[i] == 0)) begin
        fail($sformatf("%s lacks an access class", macro_name[i]));
      end else begin
        passed++;
      end
    end
    for (int r = 0; r < 2; r++) begin
      $display("buffer %0d: %0d writes from the low half into the high half", r, boundary_writes[r]);
      if (boundary_writes[r] == 0) begin
        fail($sformatf("buffer %0d was never written across the halves", r));
      end else begin
        passed++;
      end
    end

    $display("%0d cycles with a window read beside a write", shared_cycles);
    if (shared_cycles == 0) begin
      fail("no window read met a write");
    end else begin
      passed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("results_gates_tb failed");
    end
    $finish;
  end

  initial begin
    #50000000;
    $error("results_gates_tb timed out");
    $finish;
  end

endmodule
