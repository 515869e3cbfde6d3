// Bank macro clock gate bench

module bank_gates_tb;

  localparam int MultiplierCount = 8;
  localparam int MacroCount = 12;
  localparam int IdleStretch = 4;
  localparam int WindowCount = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #454 clk = !clk;

  // Drive the training input and configuration
  logic        train_valid = 1'b0;
  logic        train_sof = 1'b0;
  logic        train_eof = 1'b0;
  logic [8:0]  train_bin = 9'd0;
  logic [95:0] train_data = 96'd0;
  logic        ctrl_enable = 1'b0;
  logic [3:0]  ctrl_window_log2 = 4'd1;
  logic        fit_done = 1'b0;

  logic         acc_set;
  logic         set_pending;
  logic         solver_holds;
  logic         window_start;
  logic         window_start_set;
  logic         window_done;
  logic         window_frame_error;
  logic         window_overrun;
  logic [3:0]   window_log2;
  logic         beat_ahead;
  logic         beat_valid;
  logic [8:0]   beat_bin;
  logic         beat_set;
  logic [95:0]  beat_data;
  logic         accumulating;
  logic         frame_taken;
  logic         frame_error;
  logic         frame_discarded;
  logic         sweep_clock_enable;
  logic         sweep_start;
  logic         sweep_frame_error;
  logic         sweep_overrun;
  logic         sweep_saturation;
  logic [3:0]   sweep_window_log2;
  logic         pair_valid;
  logic [8:0]   pair_slot;
  logic         pair_first;
  logic         pair_last;
  logic [191:0] bin_a_sums;
  logic [191:0] bin_b_sums;
  logic         saturation_event;

  pmon_ingress u_ingress (
    .clk                (clk),
    .rst                (rst),
    .train_valid        (train_valid),
    .train_sof          (train_sof),
    .train_eof          (train_eof),
    .train_bin          (train_bin),
    .train_data         (train_data),
    .ctrl_enable        (ctrl_enable),
    .ctrl_window_log2   (ctrl_window_log2),
    .acc_set            (acc_set),
    .set_pending        (set_pending),
    .solver_holds       (solver_holds),
    .window_start       (window_start),
    .window_start_set   (window_start_set),
    .window_done        (window_done),
    .window_frame_error (window_frame_error),
    .window_overrun     (window_overrun),
    .window_log2        (window_log2),
    .beat_ahead         (beat_ahead),
    .beat_valid         (beat_valid),
    .beat_bin           (beat_bin),
    .beat_set           (beat_set),
    .beat_data          (beat_data),
    .accumulating       (accumulating),
    .frame_taken        (frame_taken),
    .frame_error        (frame_error),
    .frame_discarded    (frame_discarded)
  );

  pmon_banks #(
    .MULTIPLIER_COUNT (MultiplierCount)
  ) u_banks (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .window_start       (window_start),
    .window_start_set   (window_start_set),
    .window_done        (window_done),
    .window_frame_error (window_frame_error),
    .window_overrun     (window_overrun),
    .window_log2        (window_log2),
    .acc_set            (acc_set),
    .set_pending        (set_pending),
    .solver_holds       (solver_holds),
    .beat_ahead         (beat_ahead),
    .beat_valid         (beat_valid),
    .beat_bin           (beat_bin),
    .beat_set           (beat_set),
    .beat_data          (beat_data),
    .fit_done           (fit_done),
    .solver_busy        (1'b0),
    .sweep_clock_enable (sweep_clock_enable),
    .sweep_start        (sweep_start),
    .sweep_frame_error  (sweep_frame_error),
    .sweep_overrun      (sweep_overrun),
    .sweep_saturation   (sweep_saturation),
    .sweep_window_log2  (sweep_window_log2),
    .pair_valid         (pair_valid),
    .pair_slot          (pair_slot),
    .pair_first         (pair_first),
    .pair_last          (pair_last),
    .bin_a_sums         (bin_a_sums),
    .bin_b_sums         (bin_b_sums),
    .saturation_event   (saturation_event)
  );

  // Probe the pins of every bank macro
  logic  macro_clock [MacroCount];
  logic  macro_enable [MacroCount];
  logic  macro_write [MacroCount];
  string macro_name [MacroCount] = '{
    "u_sram_a_even_0", "u_sram_a_even_1", "u_sram_a_even_2",
    "u_sram_a_odd_0", "u_sram_a_odd_1", "u_sram_a_odd_2",
    "u_sram_b_even_0", "u_sram_b_even_1", "u_sram_b_even_2",
    "u_sram_b_odd_0", "u_sram_b_odd_1", "u_sram_b_odd_2"
  };

  `define PROBE_MACRO(index, instance) \
    assign macro_clock[index] = u_banks.instance.u_macro.clk; \
    assign macro_enable[index] = u_banks.instance.u_macro.ce_in; \
    assign macro_write[index] = u_banks.instance.u_macro.we_in;

  `PROBE_MACRO(0, u_sram_a_even_0)
  `PROBE_MACRO(1, u_sram_a_even_1)
  `PROBE_MACRO(2, u_sram_a_even_2)
  `PROBE_MACRO(3, u_sram_a_odd_0)
  `PROBE_MACRO(4, u_sram_a_odd_1)
  `PROBE_MACRO(5, u_sram_a_odd_2)
  `PROBE_MACRO(6, u_sram_b_even_0)
  `PROBE_MACRO(7, u_sram_b_even_1)
  `PROBE_MACRO(8, u_sram_b_even_2)
  `PROBE_MACRO(9, u_sram_b_odd_0)
  `PROBE_MACRO(10, u_sram_b_odd_1)
  `PROBE_MACRO(11, u_sram_b_odd_2)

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
  int writes_after_idle [MacroCount];
  int reads_after_idle [MacroCount];
  int back_to_back [MacroCount];
  int scan_cycles [MacroCount];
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
        enabled_before[i] = enabled;
        if ((scan_en === 1'b1) && !enabled) begin
          scan_cycles[i]++;
        end
      end
      armed = !rst;
    end
  end

  // Keep the reference sums of each window. Two frames of 12-bit beats
  // cannot reach the 24-bit limits, so the reference needs no saturation.
  logic [191:0] window_sums [WindowCount][512];

  function automatic void add_beat(int window, int frame, int bin, logic [95:0] data);
    logic [191:0] value;
    value = (frame == 0) ? 192'd0 : window_sums[window][bin];
    for (int c = 0; c < 8; c++) begin
      value[24*c +: 24] = value[24*c +: 24] + 24'(signed'(data[12*c +: 12]));
    end
    window_sums[window][bin] = value;
  endfunction

  function automatic logic [191:0] reference(int window, int bin);
    return (bin < 512) ? window_sums[window][bin] : 192'd0;
  endfunction

  // Check each pair of a sweep against the reference
  int next_sweep = 0;
  int swept = 0;
  int pairs = 0;
  int sweeps_ended = 0;

  always @(posedge clk) begin
    if (!rst && pair_valid) begin
      if (pair_first) begin
        swept = next_sweep;
        next_sweep++;
        $display("sweep of window %0d starts at %0t", swept, $time);
      end
      pairs++;
      if (swept >= WindowCount) begin
        fail("sweep without a finished window");
      end else begin
        if (bin_a_sums === reference(swept, int'(pair_slot))) begin
          passed++;
        end else begin
          fail($sformatf("window %0d bin %0d: got %h, want %h", swept, pair_slot, bin_a_sums, reference(swept, int'(pair_slot))));
        end
        if (bin_b_sums === reference(swept, int'(pair_slot) + 1)) begin
          passed++;
        end else begin
          fail($sformatf("window %0d bin %0d: got %h, want %h", swept, pair_slot + 1, bin_b_sums, reference(swept, int'(pair_slot) + 1)));
        end
      end
      if (pair_last) begin
        sweeps_ended++;
      end
    end
  end

  // Drive one beat for a cycle
  task automatic drive(input logic valid, input logic sof, input logic eof, input logic [8:0] bin, input logic [95:0] data);
    @(negedge clk);
    train_valid = valid;
    train_sof = sof;
    train_eof = eof;
    train_bin = bin;
    train_data = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, 1'b0, 1'b0, 9'd0, 96'd0);
    end
  endtask

  // Send a whole frame of random beats
  task automatic send_frame(input int window, input int frame);
    $display("window %0d frame %0d at %0t", window, frame, $time);
    for (int k = 0; k < 512; k++) begin
      logic [95:0] data;
      data = {$urandom(), $urandom(), $urandom()};
      drive(1'b1, k == 0, k == 511, 9'(k), data);
      add_beat(window, frame, k, data);
    end
    idle(1);
  endtask

  // Hold scan_en high, so that every gate must pass the clock
  task automatic scan_stretch(input int cycles);
    $display("scan_en high for %0d cycles at %0t", cycles, $time);
    @(negedge clk);
    scan_en = 1'b1;
    idle(cycles);
    scan_en = 1'b0;
  endtask

  // End a sweep as the fit would
  task automatic finish_sweep(input int count);
    int timeout;
    timeout = 0;
    while ((sweeps_ended < count) && (timeout < 8000)) begin
      idle(1);
      timeout++;
    end
    if (sweeps_ended < count) begin
      fail($sformatf("sweep %0d did not end", count - 1));
    end
    idle(30);
    fit_done = 1'b1;
    idle(1);
    fit_done = 1'b0;
  endtask

  initial begin
    repeat (6) @(negedge clk);
    rst = 1'b0;
    ctrl_enable = 1'b1;
    idle(20);

    // Fill the first set: plain writes, then read-add-write
    $display("first window: writes after idle, then reads and writes back to back");
    send_frame(0, 0);
    idle(20);
    send_frame(0, 1);
    idle(20);

    // Fill the other set while the first is swept, with a scan stretch
    // between its frames. The chip enables stay on the macros, so the sweep
    // must read the same sums with every gate held open.
    $display("second window during the first sweep");
    idle(100);
    send_frame(1, 0);
    idle(20);
    scan_stretch(40);
    idle(20);
    send_frame(1, 1);
    idle(20);

    finish_sweep(1);

    // Refill the first set while the second is swept
    $display("third window during the second sweep");
    idle(100);
    send_frame(2, 0);
    idle(20);
    send_frame(2, 1);
    idle(20);

    finish_sweep(2);
    finish_sweep(3);

    // Open every gate while all macros are idle
    idle(20);
    scan_stretch(40);
    idle(20);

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
    if (pairs == WindowCount * 512) begin
      passed++;
    end else begin
      fail($sformatf("%0d pairs, want %0d", pairs, WindowCount * 512));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("bank_gates_tb failed");
    end
    $finish;
  end

  initial begin
    #20000000;
    $error("bank_gates_tb timed out");
    $finish;
  end

endmodule
